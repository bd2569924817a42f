// CMCU top level

module cmcu #(
  parameter int CHANNELS = 3
) (
  input  logic                   mclk,
  input  logic                   mrst_n,
  input  logic [14*CHANNELS-1:0] adc_data,
  input  logic                   adc_valid,
  output logic                   adc_clk,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [7:0]             scan_in,
  output logic [7:0]             scan_out,
  input  logic [63:0]            bb_in,
  output logic [63:0]            bb_out,
  output logic [47:0]            dds_ftw,
  output logic                   dds_clk,
  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic                   hsel,
  input  logic [15:0]            haddr,
  input  logic [1:0]             htrans,
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic [31:0]            hwdata,
  input  logic                   hready,
  output logic [31:0]            hrdata,
  output logic                   hreadyout,
  output logic                   hresp,
  output logic                   irq
);

  // Staging and active configuration reset values
  localparam logic [4:0]   CH_ENABLE_RESET    = 5'b00000;
  localparam logic [31:0]  NCO_FTW_RESET      = 32'h0000_0000;
  localparam logic [31:0]  SERVO_KP_RESET     = 32'h0000_8000;
  localparam logic [31:0]  SERVO_KI_RESET     = 32'h0000_2000;
  localparam logic [47:0]  DDS_NOMINAL_RESET  = 48'h5555_5555_5555;
  localparam logic [31:0]  WEIGHT_RESET       = 32'h0000_8000;
  localparam logic [31:0]  PHASE_OFFSET_RESET = 32'h0000_0000;
  localparam logic [255:0] KPARAM_RESET = {
    32'h0000_0100,
    32'h4000_0000,
    32'h0100_0000,
    32'h0004_0000,
    32'h0000_4000,
    32'h0000_0000,
    32'h0000_0010,
    32'h0000_0100
  };

  logic                          mclk_d2;
  logic                          mclk_d4;
  logic                          rst_m_n;
  logic                          rst_d2_n;
  logic                          rst_d4_n;
  logic                          rst_h_n;
  logic [10:0]                   epoch_count;
  logic [31:0]                   epoch_number;
  logic                          stuck_d2;
  logic                          stuck_d4;
  logic                          epoch_disturbed;
  logic                          cic_dump;
  logic                          handoff;
  logic                          hold_d2;
  logic                          hold_d4;
  logic                          clk_test_en;

  logic [CHANNELS-1:0]           ch_enable;
  logic [31:0]                   nco_ftw;
  logic [31:0]                   servo_kp;
  logic [31:0]                   servo_ki;
  logic [47:0]                   dds_nominal;
  logic [32*CHANNELS-1:0]        weight;
  logic [32*CHANNELS-1:0]        phase_offset;
  logic                          param_load;
  logic [8*32*CHANNELS-1:0]      param_words;

  logic [15:0]                   nco_sin;
  logic [15:0]                   nco_cos;
  logic [24*CHANNELS-1:0]        i_words;
  logic [24*CHANNELS-1:0]        q_words;
  logic [CHANNELS-1:0]           meas_valid;
  logic [CHANNELS-1:0]           meas_fresh;
  logic                          dump_ready;
  logic                          rst_ftw_n;
  logic [32*CHANNELS-1:0]        meas_phase;
  logic [CHANNELS-1:0]           meas_ok;
  logic                          cordic_done;
  logic                          hist_we;
  logic [2:0]                    hist_channel;
  logic [31:0]                   hist_word;
  logic [8:0]                    hist_ptr;
  logic [8:0]                    log_ptr;

  logic                          param_busy;
  logic                          kram_ready;
  logic [32*CHANNELS-1:0]        kf_phase;
  logic [32*CHANNELS-1:0]        kf_freq;
  logic [32*CHANNELS-1:0]        kf_var;
  logic [CHANNELS-1:0]           kf_valid;
  logic [CHANNELS-1:0]           kf_jump;
  logic [CHANNELS-1:0]           kf_seeded;
  logic                          kf_done;
  logic [15:0]                   update_cycles;
  logic [47:0]                   target_word;
  logic [3:0]                    target_flags;
  logic                          dds_valid;

  logic                          hist_ahb_req;
  logic [11:0]                   hist_ahb_addr;
  logic                          hist_ahb_ack;
  logic [31:0]                   hist_ahb_rdata;
  logic                          log_ahb_req;
  logic [9:0]                    log_ahb_addr;
  logic                          log_ahb_ack;
  logic [31:0]                   log_ahb_rdata;
  logic                          kram_ahb_req;
  logic                          kram_ahb_sel_b;
  logic [7:0]                    kram_ahb_addr;
  logic                          kram_ahb_ack;
  logic [31:0]                   kram_ahb_rdata;

  logic                          commit_start;
  logic                          commit_pending;
  logic                          mclk_in_reset;
  logic [1:0]                    test_hold;
  logic [CHANNELS-1:0]           stage_ch_enable;
  logic [31:0]                   stage_nco_ftw;
  logic [31:0]                   stage_servo_kp;
  logic [31:0]                   stage_servo_ki;
  logic [47:0]                   stage_dds_nominal;
  logic [32*CHANNELS-1:0]        stage_weight;
  logic [32*CHANNELS-1:0]        stage_phase_offset;
  logic [8*32*CHANNELS-1:0]      stage_kparam;
  logic                          win_start;
  logic [1:0]                    win_sel;
  logic [11:0]                   win_addr;
  logic                          win_done;
  logic                          win_error;
  logic [31:0]                   win_rdata;
  logic                          snap_publish;
  logic [31:0]                   snap_epoch;
  logic [8:0]                    snap_hist_ptr;
  logic [8:0]                    snap_log_ptr;
  logic [15:0]                   snap_update_cycles;
  logic [CHANNELS-1:0]           snap_meas_ok;
  logic [CHANNELS-1:0]           snap_seeded;
  logic [CHANNELS-1:0]           snap_jump;
  logic                          snap_stuck_d2;
  logic                          snap_stuck_d4;
  logic                          snap_kram_ready;
  logic                          snap_dds_valid;

  // Scan chains are stitched after synthesis
  assign scan_out    = 8'd0;
  assign clk_test_en = scan_en | test_mode;

  // Use the phasemeter words only once they hold this epoch's dump
  assign meas_fresh = meas_valid & {CHANNELS{dump_ready}};

  // Clocks and resets
  cmcu_clkrst u_clkrst (
    .mclk            (mclk),
    .mrst_n          (mrst_n),
    .test_mode       (test_mode),
    .hold_d2         (hold_d2),
    .hold_d4         (hold_d4),
    .mclk_d2         (mclk_d2),
    .mclk_d4         (mclk_d4),
    .adc_clk         (adc_clk),
    .dds_clk         (dds_clk),
    .rst_m_n         (rst_m_n),
    .rst_d2_n        (rst_d2_n),
    .rst_d4_n        (rst_d4_n),
    .epoch_count     (epoch_count),
    .epoch_number    (epoch_number),
    .stuck_d2        (stuck_d2),
    .stuck_d4        (stuck_d4),
    .epoch_disturbed (epoch_disturbed),
    .cic_dump        (cic_dump),
    .handoff         (handoff),
    .dump_ready      (dump_ready),
    .rst_ftw_n       (rst_ftw_n)
  );

  // Baseband bus
  cmcu_bus_pipe u_bus_pipe (
    .mclk    (mclk),
    .rst_m_n (rst_m_n),
    .bb_in   (bb_in),
    .bb_out  (bb_out)
  );

  // Measurement path
  cmcu_nco u_nco (
    .clk         (mclk),
    .rst_n       (rst_m_n),
    .ftw         (nco_ftw),
    .epoch_count (epoch_count),
    .sin         (nco_sin),
    .cos         (nco_cos)
  );

  for (genvar c = 0; c < CHANNELS; c++) begin : u_phasemeter
    cmcu_phasemeter u_phasemeter (
      .clk          (mclk_d2),
      .rst_n        (rst_d2_n),
      .sample       (adc_data[14 * c +: 14]),
      .sample_valid (adc_valid),
      .enable       (ch_enable[c]),
      .sin          (nco_sin),
      .cos          (nco_cos),
      .dump         (cic_dump),
      .disturbed    (epoch_disturbed),
      .i_word       (i_words[24 * c +: 24]),
      .q_word       (q_words[24 * c +: 24]),
      .meas_valid   (meas_valid[c])
    );
  end

  cmcu_cordic #(
    .CHANNELS (CHANNELS)
  ) u_cordic (
    .clk          (mclk),
    .rst_n        (rst_m_n),
    .clk_test_en  (clk_test_en),
    .epoch_count  (epoch_count),
    .i_words      (i_words),
    .q_words      (q_words),
    .meas_valid   (meas_fresh),
    .enable       (ch_enable),
    .phase_offset (phase_offset),
    .meas_phase   (meas_phase),
    .meas_ok      (meas_ok),
    .cordic_done  (cordic_done),
    .hist_we      (hist_we),
    .hist_channel (hist_channel),
    .hist_word    (hist_word)
  );

  cmcu_history #(
    .CHANNELS (CHANNELS)
  ) u_history (
    .clk          (mclk),
    .rst_n        (rst_m_n),
    .hist_we      (hist_we),
    .hist_channel (hist_channel),
    .hist_word    (hist_word),
    .epoch_count  (epoch_count),
    .ahb_req      (hist_ahb_req),
    .ahb_addr     (hist_ahb_addr),
    .ahb_ack      (hist_ahb_ack),
    .ahb_rdata    (hist_ahb_rdata),
    .hist_ptr     (hist_ptr)
  );

  // Kalman engine
  cmcu_kalman #(
    .CHANNELS (CHANNELS)
  ) u_kalman (
    .clk           (mclk),
    .rst_n         (rst_m_n),
    .clk_test_en   (clk_test_en),
    .epoch_count   (epoch_count),
    .cordic_done   (cordic_done),
    .meas_phase    (meas_phase),
    .meas_ok       (meas_ok),
    .enable        (ch_enable),
    .param_load    (param_load),
    .param_words   (param_words),
    .ahb_req       (kram_ahb_req),
    .ahb_sel_b     (kram_ahb_sel_b),
    .ahb_addr      (kram_ahb_addr),
    .param_busy    (param_busy),
    .kram_ready    (kram_ready),
    .kf_phase      (kf_phase),
    .kf_freq       (kf_freq),
    .kf_var        (kf_var),
    .kf_valid      (kf_valid),
    .kf_jump       (kf_jump),
    .kf_seeded     (kf_seeded),
    .kf_done       (kf_done),
    .update_cycles (update_cycles),
    .ahb_ack       (kram_ahb_ack),
    .ahb_rdata     (kram_ahb_rdata)
  );

  // Ensemble and steering log
  cmcu_ensemble #(
    .CHANNELS  (CHANNELS),
    .FTW_RESET (DDS_NOMINAL_RESET)
  ) u_ensemble (
    .clk          (mclk_d4),
    .rst_n        (rst_d4_n),
    .rst_ftw_n    (rst_ftw_n),
    .handoff      (handoff),
    .kf_phase     (kf_phase),
    .kf_freq      (kf_freq),
    .kf_var       (kf_var),
    .kf_valid     (kf_valid),
    .kf_jump      (kf_jump),
    .kf_seeded    (kf_seeded),
    .enable       (ch_enable),
    .weight       (weight),
    .servo_kp     (servo_kp),
    .servo_ki     (servo_ki),
    .dds_nominal  (dds_nominal),
    .dds_ftw      (dds_ftw),
    .target_word  (target_word),
    .target_flags (target_flags),
    .dds_valid    (dds_valid)
  );

  cmcu_steer_log u_steer_log (
    .clk          (mclk),
    .rst_n        (rst_m_n),
    .epoch_count  (epoch_count),
    .epoch_number (epoch_number),
    .target_word  (target_word),
    .target_flags (target_flags),
    .ahb_req      (log_ahb_req),
    .ahb_addr     (log_ahb_addr),
    .ahb_ack      (log_ahb_ack),
    .ahb_rdata    (log_ahb_rdata),
    .log_ptr      (log_ptr)
  );

  // Register file and crossings
  cmcu_ahb #(
    .CHANNELS           (CHANNELS),
    .CH_ENABLE_RESET    (CH_ENABLE_RESET),
    .NCO_FTW_RESET      (NCO_FTW_RESET),
    .SERVO_KP_RESET     (SERVO_KP_RESET),
    .SERVO_KI_RESET     (SERVO_KI_RESET),
    .DDS_NOMINAL_RESET  (DDS_NOMINAL_RESET),
    .WEIGHT_RESET       (WEIGHT_RESET),
    .PHASE_OFFSET_RESET (PHASE_OFFSET_RESET),
    .KPARAM_RESET       (KPARAM_RESET)
  ) u_ahb (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .rst_h_n            (rst_h_n),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hwdata             (hwdata),
    .hready             (hready),
    .hrdata             (hrdata),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .irq                (irq),
    .commit_start       (commit_start),
    .commit_pending     (commit_pending),
    .mclk_in_reset      (mclk_in_reset),
    .test_hold          (test_hold),
    .stage_ch_enable    (stage_ch_enable),
    .stage_nco_ftw      (stage_nco_ftw),
    .stage_servo_kp     (stage_servo_kp),
    .stage_servo_ki     (stage_servo_ki),
    .stage_dds_nominal  (stage_dds_nominal),
    .stage_weight       (stage_weight),
    .stage_phase_offset (stage_phase_offset),
    .stage_kparam       (stage_kparam),
    .win_start          (win_start),
    .win_sel            (win_sel),
    .win_addr           (win_addr),
    .win_done           (win_done),
    .win_error          (win_error),
    .win_rdata          (win_rdata),
    .snap_publish       (snap_publish),
    .snap_epoch         (snap_epoch),
    .snap_hist_ptr      (snap_hist_ptr),
    .snap_log_ptr       (snap_log_ptr),
    .snap_update_cycles (snap_update_cycles),
    .snap_meas_ok       (snap_meas_ok),
    .snap_seeded        (snap_seeded),
    .snap_jump          (snap_jump),
    .snap_stuck_d2      (snap_stuck_d2),
    .snap_stuck_d4      (snap_stuck_d4),
    .snap_kram_ready    (snap_kram_ready),
    .snap_dds_valid     (snap_dds_valid)
  );

  cmcu_cdc #(
    .CHANNELS           (CHANNELS),
    .CH_ENABLE_RESET    (CH_ENABLE_RESET),
    .NCO_FTW_RESET      (NCO_FTW_RESET),
    .SERVO_KP_RESET     (SERVO_KP_RESET),
    .SERVO_KI_RESET     (SERVO_KI_RESET),
    .DDS_NOMINAL_RESET  (DDS_NOMINAL_RESET),
    .WEIGHT_RESET       (WEIGHT_RESET),
    .PHASE_OFFSET_RESET (PHASE_OFFSET_RESET),
    .KPARAM_RESET       (KPARAM_RESET)
  ) u_cdc (
    .test_mode          (test_mode),
    .hclk               (hclk),
    .hresetn            (hresetn),
    .rst_h_n            (rst_h_n),
    .mclk_in_reset      (mclk_in_reset),
    .commit_start       (commit_start),
    .commit_pending     (commit_pending),
    .test_hold          (test_hold),
    .stage_ch_enable    (stage_ch_enable),
    .stage_nco_ftw      (stage_nco_ftw),
    .stage_servo_kp     (stage_servo_kp),
    .stage_servo_ki     (stage_servo_ki),
    .stage_dds_nominal  (stage_dds_nominal),
    .stage_weight       (stage_weight),
    .stage_phase_offset (stage_phase_offset),
    .stage_kparam       (stage_kparam),
    .win_start          (win_start),
    .win_sel            (win_sel),
    .win_addr           (win_addr),
    .win_done           (win_done),
    .win_error          (win_error),
    .win_rdata          (win_rdata),
    .snap_publish       (snap_publish),
    .snap_epoch         (snap_epoch),
    .snap_hist_ptr      (snap_hist_ptr),
    .snap_log_ptr       (snap_log_ptr),
    .snap_update_cycles (snap_update_cycles),
    .snap_meas_ok       (snap_meas_ok),
    .snap_seeded        (snap_seeded),
    .snap_jump          (snap_jump),
    .snap_stuck_d2      (snap_stuck_d2),
    .snap_stuck_d4      (snap_stuck_d4),
    .snap_kram_ready    (snap_kram_ready),
    .snap_dds_valid     (snap_dds_valid),
    .mclk               (mclk),
    .rst_m_n            (rst_m_n),
    .epoch_count        (epoch_count),
    .epoch_number       (epoch_number),
    .hist_ptr           (hist_ptr),
    .log_ptr            (log_ptr),
    .kf_jump            (kf_jump),
    .kf_seeded          (kf_seeded),
    .meas_ok            (meas_ok),
    .stuck_d2           (stuck_d2),
    .stuck_d4           (stuck_d4),
    .update_cycles      (update_cycles),
    .kram_ready         (kram_ready),
    .dds_valid          (dds_valid),
    .param_busy         (param_busy),
    .ch_enable          (ch_enable),
    .nco_ftw            (nco_ftw),
    .servo_kp           (servo_kp),
    .servo_ki           (servo_ki),
    .dds_nominal        (dds_nominal),
    .weight             (weight),
    .phase_offset       (phase_offset),
    .param_load         (param_load),
    .param_words        (param_words),
    .hold_d2            (hold_d2),
    .hold_d4            (hold_d4),
    .hist_ahb_req       (hist_ahb_req),
    .hist_ahb_addr      (hist_ahb_addr),
    .hist_ahb_ack       (hist_ahb_ack),
    .hist_ahb_rdata     (hist_ahb_rdata),
    .log_ahb_req        (log_ahb_req),
    .log_ahb_addr       (log_ahb_addr),
    .log_ahb_ack        (log_ahb_ack),
    .log_ahb_rdata      (log_ahb_rdata),
    .kram_ahb_req       (kram_ahb_req),
    .kram_ahb_sel_b     (kram_ahb_sel_b),
    .kram_ahb_addr      (kram_ahb_addr),
    .kram_ahb_ack       (kram_ahb_ack),
    .kram_ahb_rdata     (kram_ahb_rdata)
  );

endmodule
