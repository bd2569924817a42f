// HCLK and MCLK crossings

module cmcu_cdc #(
  parameter int             CHANNELS           = 4,
  parameter logic [4:0]     CH_ENABLE_RESET    = '0,
  parameter logic [31:0]    NCO_FTW_RESET      = '0,
  parameter logic [31:0]    SERVO_KP_RESET     = '0,
  parameter logic [31:0]    SERVO_KI_RESET     = '0,
  parameter logic [47:0]    DDS_NOMINAL_RESET  = '0,
  parameter logic [31:0]    WEIGHT_RESET       = '0,
  parameter logic [31:0]    PHASE_OFFSET_RESET = '0,
  parameter logic [255:0]   KPARAM_RESET       = '0
) (
  input  logic                       test_mode,

  // HCLK side
  input  logic                       hclk,
  input  logic                       hresetn,
  output logic                       rst_h_n,
  output logic                       mclk_in_reset,
  input  logic                       commit_start,
  output logic                       commit_pending,
  input  logic [1:0]                 test_hold,
  input  logic [CHANNELS-1:0]        stage_ch_enable,
  input  logic [31:0]                stage_nco_ftw,
  input  logic [31:0]                stage_servo_kp,
  input  logic [31:0]                stage_servo_ki,
  input  logic [47:0]                stage_dds_nominal,
  input  logic [32*CHANNELS-1:0]     stage_weight,
  input  logic [32*CHANNELS-1:0]     stage_phase_offset,
  input  logic [8*32*CHANNELS-1:0]   stage_kparam,
  input  logic                       win_start,
  input  logic [1:0]                 win_sel,
  input  logic [11:0]                win_addr,
  output logic                       win_done,
  output logic                       win_error,
  output logic [31:0]                win_rdata,
  output logic                       snap_publish,
  output logic [31:0]                snap_epoch,
  output logic [8:0]                 snap_hist_ptr,
  output logic [8:0]                 snap_log_ptr,
  output logic [15:0]                snap_update_cycles,
  output logic [CHANNELS-1:0]        snap_meas_ok,
  output logic [CHANNELS-1:0]        snap_seeded,
  output logic [CHANNELS-1:0]        snap_jump,
  output logic                       snap_stuck_d2,
  output logic                       snap_stuck_d4,
  output logic                       snap_kram_ready,
  output logic                       snap_dds_valid,

  // MCLK side
  input  logic                       mclk,
  input  logic                       rst_m_n,
  input  logic [10:0]                epoch_count,
  input  logic [31:0]                epoch_number,
  input  logic [8:0]                 hist_ptr,
  input  logic [8:0]                 log_ptr,
  input  logic [CHANNELS-1:0]        kf_jump,
  input  logic [CHANNELS-1:0]        kf_seeded,
  input  logic [CHANNELS-1:0]        meas_ok,
  input  logic                       stuck_d2,
  input  logic                       stuck_d4,
  input  logic [15:0]                update_cycles,
  input  logic                       kram_ready,
  input  logic                       dds_valid,
  input  logic                       param_busy,
  output logic [CHANNELS-1:0]        ch_enable,
  output logic [31:0]                nco_ftw,
  output logic [31:0]                servo_kp,
  output logic [31:0]                servo_ki,
  output logic [47:0]                dds_nominal,
  output logic [32*CHANNELS-1:0]     weight,
  output logic [32*CHANNELS-1:0]     phase_offset,
  output logic                       param_load,
  output logic [8*32*CHANNELS-1:0]   param_words,
  output logic                       hold_d2,
  output logic                       hold_d4,
  output logic                       hist_ahb_req,
  output logic [11:0]                hist_ahb_addr,
  input  logic                       hist_ahb_ack,
  input  logic [31:0]                hist_ahb_rdata,
  output logic                       log_ahb_req,
  output logic [9:0]                 log_ahb_addr,
  input  logic                       log_ahb_ack,
  input  logic [31:0]                log_ahb_rdata,
  output logic                       kram_ahb_req,
  output logic                       kram_ahb_sel_b,
  output logic [7:0]                 kram_ahb_addr,
  input  logic                       kram_ahb_ack,
  input  logic [31:0]                kram_ahb_rdata
);

  localparam int SnapBits = 32 + 9 + 9 + 16 + 3 * CHANNELS + 4;
  localparam logic [1:0] SelKramA = 2'd0;
  localparam logic [1:0] SelKramB = 2'd1;
  localparam logic [1:0] SelLog   = 2'd2;
  localparam logic [1:0] SelHist  = 2'd3;

  // Resets seen across the boundary

  logic mclk_reset_sync;
  logic hclk_run_m;
  logic hclk_run_q;
  logic hclk_reset_seen;

  cmcu_rstsync u_rst_h (
    .clk       (hclk),
    .rst_in_n  (hresetn),
    .test_mode (test_mode),
    .rst_out_n (rst_h_n)
  );

  // The hclk view resets to "running" so that the first access after hresetn is not refused.
  cmcu_sync #(.WIDTH(1)) u_sync_mreset (
    .clk   (hclk),
    .rst_n (rst_h_n),
    .d     (~rst_m_n),
    .q     (mclk_reset_sync)
  );

  assign mclk_in_reset = mclk_reset_sync;

  cmcu_sync #(.WIDTH(1)) u_sync_hreset (
    .clk   (mclk),
    .rst_n (rst_m_n),
    .d     (rst_h_n),
    .q     (hclk_run_m)
  );

  always_ff @(posedge mclk or negedge rst_m_n) begin
    if (!rst_m_n) begin
      hclk_run_q <= 1'b0;
    end else begin
      hclk_run_q <= hclk_run_m;
    end
  end

  assign hclk_reset_seen = hclk_run_q & ~hclk_run_m;

  // Synchronize the divider holds
  cmcu_sync #(.WIDTH(2)) u_sync_hold (
    .clk   (mclk),
    .rst_n (rst_m_n),
    .d     (test_hold),
    .q     ({hold_d4, hold_d2})
  );

  // Commit handshake

  logic commit_req_h;
  logic commit_ack_h;
  logic commit_req_m;
  logic commit_ack_m;
  logic commit_armed_q;
  logic commit_load;

  // Request from HCLK, dropped on the acknowledge or an MCLK reset
  always_ff @(posedge hclk or negedge rst_h_n) begin
    if (!rst_h_n) begin
      commit_req_h <= 1'b0;
    end else if (mclk_in_reset || commit_ack_h) begin
      commit_req_h <= 1'b0;
    end else if (commit_start) begin
      commit_req_h <= 1'b1;
    end
  end

  cmcu_sync #(.WIDTH(1)) u_sync_commit_ack (
    .clk   (hclk),
    .rst_n (rst_h_n),
    .d     (commit_ack_m),
    .q     (commit_ack_h)
  );

  assign commit_pending = commit_req_h | commit_ack_h;

  cmcu_sync #(.WIDTH(1)) u_sync_commit_req (
    .clk   (mclk),
    .rst_n (rst_m_n),
    .d     (commit_req_h),
    .q     (commit_req_m)
  );

  // Accept requests only after the request line was seen idle, so a stale level left by a reset is not taken.
  always_ff @(posedge mclk or negedge rst_m_n) begin
    if (!rst_m_n) begin
      commit_armed_q <= 1'b0;
    end else if (!hclk_run_m) begin
      commit_armed_q <= 1'b0;
    end else if (!commit_req_m && !commit_ack_m) begin
      commit_armed_q <= 1'b1;
    end
  end

  assign commit_load = (epoch_count == 11'd0) & commit_req_m & ~commit_ack_m & commit_armed_q & hclk_run_m;

  always_ff @(posedge mclk or negedge rst_m_n) begin
    if (!rst_m_n) begin
      commit_ack_m <= 1'b0;
    end else if (!hclk_run_m || !commit_req_m) begin
      commit_ack_m <= 1'b0;
    end else if (commit_load) begin
      commit_ack_m <= 1'b1;
    end
  end

  // Active configuration

  logic                      load_busy;
  logic                      param_load_q;
  logic                      param_load_d_q;
  logic [2:0]                load_tail_q;
  logic                      load_window;
  logic                      default_pending_q;
  logic                      default_load;
  logic                      default_param_load;
  logic                      default_config_q;
  logic                      apply_default;
  logic [CHANNELS-1:0]       ch_enable_q;
  logic [31:0]               nco_ftw_q;
  logic [31:0]               servo_kp_q;
  logic [31:0]               servo_ki_q;
  logic [47:0]               dds_nominal_q;
  logic [32*CHANNELS-1:0]    weight_q;
  logic [32*CHANNELS-1:0]    phase_offset_q;
  logic [8*32*CHANNELS-1:0]  param_words_q;

  // Track a running load and the synchronizer delay after it
  assign load_busy = param_load_q | param_load_d_q | param_busy;

  always_ff @(posedge mclk or negedge rst_m_n) begin
    if (!rst_m_n) begin
      param_load_d_q <= 1'b0;
      load_tail_q    <= '0;
    end else begin
      param_load_d_q <= param_load_q;
      if (commit_load || load_busy) begin
        load_tail_q <= 3'd4;
      end else if (load_tail_q != 3'd0) begin
        load_tail_q <= load_tail_q - 3'd1;
      end
    end
  end

  assign load_window = load_busy | (load_tail_q != 3'd0);

  // An hresetn that meets a load may have mixed old and reset staging words, so every active word returns to its reset value.
  assign default_load = hclk_reset_seen & load_window;

  // Apply the reset values at an edge where the count becomes odd, which no divided clock samples
  assign apply_default = (default_load | default_config_q) & ~epoch_count[0];

  always_ff @(posedge mclk or negedge rst_m_n) begin
    if (!rst_m_n) begin
      default_config_q <= 1'b0;
    end else begin
      default_config_q <= (default_load | default_config_q) & epoch_count[0];
    end
  end

  // Repeat the parameter copy once the running one has ended
  assign default_param_load = default_pending_q & ~load_busy;

  always_ff @(posedge mclk or negedge rst_m_n) begin
    if (!rst_m_n) begin
      default_pending_q <= 1'b0;
      param_load_q      <= 1'b0;
    end else begin
      if (default_load) begin
        default_pending_q <= 1'b1;
      end else if (default_param_load) begin
        default_pending_q <= 1'b0;
      end
      param_load_q <= commit_load | default_param_load;
    end
  end

  // Load the whole configuration at the epoch boundary
  always_ff @(posedge mclk or negedge rst_m_n) begin
    if (!rst_m_n) begin
      ch_enable_q    <= CH_ENABLE_RESET[CHANNELS-1:0];
      nco_ftw_q      <= NCO_FTW_RESET;
      servo_kp_q     <= SERVO_KP_RESET;
      servo_ki_q     <= SERVO_KI_RESET;
      dds_nominal_q  <= DDS_NOMINAL_RESET;
      weight_q       <= {CHANNELS{WEIGHT_RESET}};
      phase_offset_q <= {CHANNELS{PHASE_OFFSET_RESET}};
      param_words_q  <= {CHANNELS{KPARAM_RESET}};
    end else if (apply_default) begin
      ch_enable_q    <= CH_ENABLE_RESET[CHANNELS-1:0];
      nco_ftw_q      <= NCO_FTW_RESET;
      servo_kp_q     <= SERVO_KP_RESET;
      servo_ki_q     <= SERVO_KI_RESET;
      dds_nominal_q  <= DDS_NOMINAL_RESET;
      weight_q       <= {CHANNELS{WEIGHT_RESET}};
      phase_offset_q <= {CHANNELS{PHASE_OFFSET_RESET}};
      param_words_q  <= {CHANNELS{KPARAM_RESET}};
    end else if (commit_load) begin
      ch_enable_q    <= stage_ch_enable;
      nco_ftw_q      <= stage_nco_ftw;
      servo_kp_q     <= stage_servo_kp;
      servo_ki_q     <= stage_servo_ki;
      dds_nominal_q  <= stage_dds_nominal;
      weight_q       <= stage_weight;
      phase_offset_q <= stage_phase_offset;
      param_words_q  <= stage_kparam;
    end
  end

  assign ch_enable    = ch_enable_q;
  assign nco_ftw      = nco_ftw_q;
  assign servo_kp     = servo_kp_q;
  assign servo_ki     = servo_ki_q;
  assign dds_nominal  = dds_nominal_q;
  assign weight       = weight_q;
  assign phase_offset = phase_offset_q;
  assign param_words  = param_words_q;
  assign param_load   = param_load_q;

  // Status snapshot

  logic                snap_req_m;
  logic                snap_ack_m;
  logic                snap_req_h;
  logic                snap_ack_h;
  logic                stuck_d2_seen_q;
  logic                stuck_d4_seen_q;
  logic                snap_take;
  logic [SnapBits-1:0] snap_m_q;
  logic [SnapBits-1:0] snap_hold_q;
  logic [SnapBits-1:0] snap_show_q;
  logic [1:0]          snap_guard_q;
  logic                snap_guarding_q;

  // Take the snapshot at count 2040 when the previous one has been returned
  assign snap_take = (epoch_count == 11'd2040) & ~snap_req_m & ~snap_ack_m & hclk_run_m;

  // Keep stuck events until a snapshot carries them
  always_ff @(posedge mclk or negedge rst_m_n) begin
    if (!rst_m_n) begin
      stuck_d2_seen_q <= 1'b0;
      stuck_d4_seen_q <= 1'b0;
    end else if (snap_take) begin
      stuck_d2_seen_q <= 1'b0;
      stuck_d4_seen_q <= 1'b0;
    end else begin
      stuck_d2_seen_q <= stuck_d2_seen_q | stuck_d2;
      stuck_d4_seen_q <= stuck_d4_seen_q | stuck_d4;
    end
  end

  always_ff @(posedge mclk or negedge rst_m_n) begin
    if (!rst_m_n) begin
      snap_req_m <= 1'b0;
      snap_m_q   <= '0;
    end else begin
      if (!hclk_run_m || snap_ack_m) begin
        snap_req_m <= 1'b0;
      end else if (snap_take) begin
        snap_req_m <= 1'b1;
      end
      if (snap_take) begin
        snap_m_q <= {epoch_number, hist_ptr, log_ptr, update_cycles, meas_ok, kf_seeded, kf_jump,
                     stuck_d2_seen_q | stuck_d2, stuck_d4_seen_q | stuck_d4, kram_ready, dds_valid};
      end
    end
  end

  cmcu_sync #(.WIDTH(1)) u_sync_snap_req (
    .clk   (hclk),
    .rst_n (rst_h_n),
    .d     (snap_req_m),
    .q     (snap_req_h)
  );

  cmcu_sync #(.WIDTH(1)) u_sync_snap_ack (
    .clk   (mclk),
    .rst_n (rst_m_n),
    .d     (snap_ack_h),
    .q     (snap_ack_m)
  );

  // Hold a capture for two more cycles before showing it. An MCLK reset that corrupted it is seen by then and the capture is dropped.
  always_ff @(posedge hclk or negedge rst_h_n) begin
    if (!rst_h_n) begin
      snap_ack_h      <= 1'b0;
      snap_guarding_q <= 1'b0;
      snap_guard_q    <= '0;
      snap_hold_q     <= '0;
      snap_show_q     <= '0;
    end else begin
      if (mclk_in_reset) begin
        snap_ack_h      <= 1'b0;
        snap_guarding_q <= 1'b0;
        snap_show_q     <= '0;
      end else if (snap_guarding_q) begin
        if (snap_guard_q == 2'd0) begin
          snap_guarding_q <= 1'b0;
          snap_ack_h      <= 1'b1;
          snap_show_q     <= snap_hold_q;
        end else begin
          snap_guard_q <= snap_guard_q - 2'd1;
        end
      end else if (snap_ack_h) begin
        if (!snap_req_h) begin
          snap_ack_h <= 1'b0;
        end
      end else if (snap_req_h) begin
        snap_hold_q     <= snap_m_q;
        snap_guard_q    <= 2'd2;
        snap_guarding_q <= 1'b1;
      end
    end
  end

  // Publish the flags of the copy at the edge that shows it, so that IRQ_STATUS sets with the snapshot registers
  assign snap_publish = snap_guarding_q & (snap_guard_q == 2'd0) & ~mclk_in_reset;
  assign {snap_jump, snap_stuck_d2, snap_stuck_d4} = snap_hold_q[CHANNELS+3:2];

  // Show 0 from the cycle in which MCLK_IN_RESET reads 1
  assign {snap_epoch, snap_hist_ptr, snap_log_ptr, snap_update_cycles, snap_meas_ok, snap_seeded} =
      mclk_in_reset ? '0 : snap_show_q[SnapBits-1:CHANNELS+4];
  assign {snap_kram_ready, snap_dds_valid} = mclk_in_reset ? 2'b00 : snap_show_q[1:0];

  // Memory window reads

  typedef enum logic [1:0] {
    HWIN_IDLE,
    HWIN_CLEAR,
    HWIN_REQUEST,
    HWIN_GUARD
  } hclk_window_state_t;

  typedef enum logic [2:0] {
    MWIN_SETTLE,
    MWIN_IDLE,
    MWIN_WAIT,
    MWIN_DONE
  } mclk_window_state_t;

  hclk_window_state_t hwin_state_q;
  mclk_window_state_t mwin_state_q;
  logic               win_req_h;
  logic               win_ack_h;
  logic               win_req_m;
  logic               win_ack_m;
  logic [1:0]         win_sel_h;
  logic [11:0]        win_addr_h;
  logic [1:0]         win_guard_q;
  logic [31:0]        win_rdata_h;
  logic [1:0]         mwin_sel_q;
  logic [11:0]        mwin_addr_q;
  logic               mwin_req_q;
  logic               mwin_cut_q;
  logic [31:0]        mwin_rdata_q;
  logic               unit_ack;
  logic [31:0]        unit_rdata;

  // Run the HCLK half of a window read
  always_ff @(posedge hclk or negedge rst_h_n) begin
    if (!rst_h_n) begin
      hwin_state_q <= HWIN_IDLE;
      win_req_h    <= 1'b0;
      win_sel_h    <= '0;
      win_addr_h   <= '0;
      win_guard_q  <= '0;
      win_rdata_h  <= '0;
      win_done     <= 1'b0;
      win_error    <= 1'b0;
    end else begin
      win_done  <= 1'b0;
      win_error <= 1'b0;
      case (hwin_state_q)
        HWIN_IDLE: begin
          if (win_start) begin
            win_sel_h    <= win_sel;
            win_addr_h   <= win_addr;
            hwin_state_q <= HWIN_CLEAR;
          end
        end
        HWIN_CLEAR: begin
          if (mclk_in_reset) begin
            win_error    <= 1'b1;
            hwin_state_q <= HWIN_IDLE;
          end else if (!win_ack_h) begin
            win_req_h    <= 1'b1;
            hwin_state_q <= HWIN_REQUEST;
          end
        end
        HWIN_REQUEST: begin
          if (mclk_in_reset) begin
            win_req_h    <= 1'b0;
            win_error    <= 1'b1;
            hwin_state_q <= HWIN_IDLE;
          end else if (win_ack_h) begin
            win_req_h    <= 1'b0;
            win_rdata_h  <= mwin_rdata_q;
            win_guard_q  <= 2'd2;
            hwin_state_q <= HWIN_GUARD;
          end
        end
        default: begin
          if (mclk_in_reset) begin
            win_error    <= 1'b1;
            hwin_state_q <= HWIN_IDLE;
          end else if (win_guard_q == 2'd0) begin
            win_done     <= 1'b1;
            hwin_state_q <= HWIN_IDLE;
          end else begin
            win_guard_q <= win_guard_q - 2'd1;
          end
        end
      endcase
    end
  end

  assign win_rdata = win_rdata_h;

  cmcu_sync #(.WIDTH(1)) u_sync_win_req (
    .clk   (mclk),
    .rst_n (rst_m_n),
    .d     (win_req_h),
    .q     (win_req_m)
  );

  cmcu_sync #(.WIDTH(1)) u_sync_win_ack (
    .clk   (hclk),
    .rst_n (rst_h_n),
    .d     (win_ack_m),
    .q     (win_ack_h)
  );

  // Select the unit answer
  always_comb begin
    case (mwin_sel_q)
      SelKramA,
      SelKramB: begin
        unit_ack   = kram_ahb_ack;
        unit_rdata = kram_ahb_rdata;
      end
      SelLog: begin
        unit_ack   = log_ahb_ack;
        unit_rdata = log_ahb_rdata;
      end
      default: begin
        unit_ack   = hist_ahb_ack;
        unit_rdata = hist_ahb_rdata;
      end
    endcase
  end

  // Run the MCLK half. After any reset it first waits for an idle request line, and a unit request already made is always drained.
  // A request that falls before the unit answers was cut by hresetn, so its word is dropped whenever the unit answers. A
  // request seen high after that fall is a new read, which is served next.
  always_ff @(posedge mclk or negedge rst_m_n) begin
    if (!rst_m_n) begin
      mwin_state_q <= MWIN_SETTLE;
      win_ack_m    <= 1'b0;
      mwin_req_q   <= 1'b0;
      mwin_cut_q   <= 1'b0;
      mwin_sel_q   <= '0;
      mwin_addr_q  <= '0;
      mwin_rdata_q <= '0;
    end else begin
      mwin_req_q <= 1'b0;
      case (mwin_state_q)
        MWIN_SETTLE: begin
          win_ack_m <= 1'b0;
          if (hclk_run_m && !win_req_m) begin
            mwin_state_q <= MWIN_IDLE;
          end
        end
        MWIN_IDLE: begin
          if (!hclk_run_m) begin
            mwin_state_q <= MWIN_SETTLE;
          end else if (win_req_m) begin
            mwin_sel_q   <= win_sel_h;
            mwin_addr_q  <= win_addr_h;
            mwin_req_q   <= 1'b1;
            mwin_cut_q   <= 1'b0;
            mwin_state_q <= MWIN_WAIT;
          end
        end
        MWIN_WAIT: begin
          if (!win_req_m) begin
            mwin_cut_q <= 1'b1;
          end
          if (unit_ack) begin
            if (!hclk_run_m) begin
              mwin_state_q <= MWIN_SETTLE;
            end else if (mwin_cut_q || !win_req_m) begin
              mwin_state_q <= MWIN_IDLE;
            end else begin
              mwin_rdata_q <= unit_rdata;
              win_ack_m    <= 1'b1;
              mwin_state_q <= MWIN_DONE;
            end
          end
        end
        MWIN_DONE: begin
          if (!hclk_run_m) begin
            win_ack_m    <= 1'b0;
            mwin_state_q <= MWIN_SETTLE;
          end else if (!win_req_m) begin
            win_ack_m    <= 1'b0;
            mwin_state_q <= MWIN_IDLE;
          end
        end
        default: begin
          mwin_state_q <= MWIN_SETTLE;
        end
      endcase
    end
  end

  // Address the units
  assign kram_ahb_req   = mwin_req_q & ((mwin_sel_q == SelKramA) | (mwin_sel_q == SelKramB));
  assign kram_ahb_sel_b = (mwin_sel_q == SelKramB);
  assign kram_ahb_addr  = mwin_addr_q[7:0];
  assign log_ahb_req    = mwin_req_q & (mwin_sel_q == SelLog);
  assign log_ahb_addr   = mwin_addr_q[9:0];
  assign hist_ahb_req   = mwin_req_q & (mwin_sel_q == SelHist);
  assign hist_ahb_addr  = mwin_addr_q;

endmodule
