// AHB-Lite slave and register file

module cmcu_ahb #(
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
  input  logic                      hclk,
  input  logic                      hresetn,
  input  logic                      rst_h_n,
  input  logic                      hsel,
  input  logic [15:0]               haddr,
  input  logic [1:0]                htrans,
  input  logic                      hwrite,
  input  logic [2:0]                hsize,
  input  logic [31:0]               hwdata,
  input  logic                      hready,
  output logic [31:0]               hrdata,
  output logic                      hreadyout,
  output logic                      hresp,
  output logic                      irq,

  output logic                      commit_start,
  input  logic                      commit_pending,
  input  logic                      mclk_in_reset,
  output logic [1:0]                test_hold,
  output logic [CHANNELS-1:0]       stage_ch_enable,
  output logic [31:0]               stage_nco_ftw,
  output logic [31:0]               stage_servo_kp,
  output logic [31:0]               stage_servo_ki,
  output logic [47:0]               stage_dds_nominal,
  output logic [32*CHANNELS-1:0]    stage_weight,
  output logic [32*CHANNELS-1:0]    stage_phase_offset,
  output logic [8*32*CHANNELS-1:0]  stage_kparam,

  output logic                      win_start,
  output logic [1:0]                win_sel,
  output logic [11:0]               win_addr,
  input  logic                      win_done,
  input  logic                      win_error,
  input  logic [31:0]               win_rdata,

  input  logic                      snap_publish,
  input  logic [31:0]               snap_epoch,
  input  logic [8:0]                snap_hist_ptr,
  input  logic [8:0]                snap_log_ptr,
  input  logic [15:0]               snap_update_cycles,
  input  logic [CHANNELS-1:0]       snap_meas_ok,
  input  logic [CHANNELS-1:0]       snap_seeded,
  input  logic [CHANNELS-1:0]       snap_jump,
  input  logic                      snap_stuck_d2,
  input  logic                      snap_stuck_d4,
  input  logic                      snap_kram_ready,
  input  logic                      snap_dds_valid
);

  localparam logic [31:0] IdValue = 32'h434D_4355;
  localparam logic [7:0]  Version = 8'd1;

  // Register numbers, byte address divided by 4
  localparam logic [6:0] RegId            = 7'h00;
  localparam logic [6:0] RegConfig        = 7'h01;
  localparam logic [6:0] RegStatus        = 7'h02;
  localparam logic [6:0] RegCommit        = 7'h03;
  localparam logic [6:0] RegIrqStatus     = 7'h04;
  localparam logic [6:0] RegIrqEnable     = 7'h05;
  localparam logic [6:0] RegTest          = 7'h06;
  localparam logic [6:0] RegEpoch         = 7'h07;
  localparam logic [6:0] RegHistPtr       = 7'h08;
  localparam logic [6:0] RegLogPtr        = 7'h09;
  localparam logic [6:0] RegUpdateCycles  = 7'h0A;
  localparam logic [6:0] RegChannelStatus = 7'h0B;
  localparam logic [6:0] RegCtrl          = 7'h10;
  localparam logic [6:0] RegNcoFtw        = 7'h11;
  localparam logic [6:0] RegServoKp       = 7'h12;
  localparam logic [6:0] RegServoKi       = 7'h13;
  localparam logic [6:0] RegDdsNominalLo  = 7'h14;
  localparam logic [6:0] RegDdsNominalHi  = 7'h15;

  typedef enum logic [2:0] {
    RESP_IDLE,
    RESP_DATA,
    RESP_READ,
    RESP_WINDOW,
    RESP_WINDOW_DONE,
    RESP_ERROR1,
    RESP_ERROR2
  } response_state_t;

  response_state_t state_q;
  logic [6:0]      data_addr_q;
  logic            data_write_q;
  logic [31:0]     hrdata_q;

  logic            release_seen_q;
  logic            first_edge_q;
  logic            held_valid_q;
  logic [15:0]     held_addr_q;
  logic            held_write_q;
  logic [2:0]      held_size_q;
  logic            held_wait;

  logic            transfer;
  logic [15:0]     phase_addr;
  logic            phase_write;
  logic [2:0]      phase_size;
  logic            addr_direct;
  logic            addr_staging;
  logic            addr_window;
  logic            addr_mapped;
  logic            addr_writable;
  logic            addr_is_commit;
  logic [1:0]      addr_window_sel;
  logic [11:0]     addr_window_index;
  logic [2:0]      addr_channel;
  logic            commit_starting;
  logic            transfer_error;
  logic            write_enable;

  logic [CHANNELS-1:0]      ch_enable_q;
  logic [31:0]              nco_ftw_q;
  logic [31:0]              servo_kp_q;
  logic [31:0]              servo_ki_q;
  logic [47:0]              dds_nominal_q;
  logic [31:0]              weight_q       [CHANNELS];
  logic [31:0]              phase_offset_q [CHANNELS];
  logic [31:0]              kparam_q       [CHANNELS][8];
  logic [CHANNELS-1:0]      irq_jump_q;
  logic [1:0]               irq_stuck_q;
  logic [CHANNELS-1:0]      enable_jump_q;
  logic [1:0]               enable_stuck_q;
  logic [1:0]               test_q;
  logic                     irq_q;
  logic [31:0]              read_data;

  // Readable registers: the direct ones, then weights, phase offsets and Kalman parameters
  localparam int NumDirect = 17;
  localparam int NumRead   = NumDirect + 10 * CHANNELS;
  localparam logic [6:0] DirectAddr [NumDirect] = '{
    RegId, RegConfig, RegStatus, RegIrqStatus, RegIrqEnable, RegTest, RegEpoch, RegHistPtr, RegLogPtr,
    RegUpdateCycles, RegChannelStatus, RegCtrl, RegNcoFtw, RegServoKp, RegServoKi, RegDdsNominalLo, RegDdsNominalHi
  };

  logic [NumRead-1:0]       read_sel;
  logic [NumRead-1:0]       read_sel_q;
  logic [31:0]              read_word      [NumRead];

  // Note the first edge after hresetn rises, two edges before the response logic runs. hresetn is sampled here
  // without a synchronizer because the flop only acts together with a transfer taken at the same edge, and no master
  // starts one at an edge that the release of hresetn meets.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      release_seen_q <= 1'b0;
    end else begin
      release_seen_q <= 1'b1;
    end
  end

  // Mark the response logic's first edge out of reset
  always_ff @(posedge hclk or negedge rst_h_n) begin
    if (!rst_h_n) begin
      first_edge_q <= 1'b1;
    end else begin
      first_edge_q <= 1'b0;
    end
  end

  // Sample the bus until that edge and keep the first transfer after the release
  always_ff @(posedge hclk) begin
    if (first_edge_q && !held_wait) begin
      held_valid_q <= hsel & hready & htrans[1];
      held_addr_q  <= haddr;
      held_write_q <= hwrite;
      held_size_q  <= hsize;
    end
  end

  assign held_wait = release_seen_q & first_edge_q & held_valid_q;

  // Take the held address phase in place of the bus
  assign transfer    = held_wait | (hsel & hready & htrans[1]);
  assign phase_addr  = held_wait ? held_addr_q : haddr;
  assign phase_write = held_wait ? held_write_q : hwrite;
  assign phase_size  = held_wait ? held_size_q : hsize;

  // Decode the address phase
  assign addr_channel = phase_addr[13:11];

  always_comb begin
    addr_direct       = 1'b0;
    addr_staging      = 1'b0;
    addr_window       = 1'b0;
    addr_window_sel   = 2'd0;
    addr_window_index = '0;
    if (phase_addr[15:6] == 10'd0) begin
      addr_direct = (phase_addr[5:2] <= 4'hB);
    end else if (phase_addr[15:5] == 11'h002) begin
      addr_staging = (phase_addr[5:2] <= 4'h5);
    end else if (phase_addr[15:5] == 11'h003) begin
      addr_staging = (32'(phase_addr[4:2]) < CHANNELS);
    end else if (phase_addr[15:5] == 11'h004) begin
      addr_staging = (32'(phase_addr[4:2]) < CHANNELS);
    end else if (phase_addr[15:8] == 8'h01) begin
      addr_staging = (32'(phase_addr[7:5]) < CHANNELS);
    end else if (phase_addr[15:11] == 5'b00010) begin
      addr_window       = 1'b1;
      addr_window_sel   = phase_addr[10] ? 2'd1 : 2'd0;
      addr_window_index = {4'd0, phase_addr[9:2]};
    end else if (phase_addr[15:12] == 4'b0010) begin
      addr_window       = 1'b1;
      addr_window_sel   = 2'd2;
      addr_window_index = {2'd0, phase_addr[11:2]};
    end else if (phase_addr[15:14] == 2'b01) begin
      addr_window       = (32'(addr_channel) < CHANNELS);
      addr_window_sel   = 2'd3;
      addr_window_index = {addr_channel, phase_addr[10:2]};
    end
  end

  assign addr_mapped    = addr_direct | addr_staging | addr_window;
  assign addr_is_commit = addr_direct & (phase_addr[5:2] == RegCommit[3:0]);
  assign addr_writable  = addr_staging |
                          (addr_direct & ((phase_addr[5:2] == RegCommit[3:0]) |
                                          (phase_addr[5:2] == RegIrqStatus[3:0]) |
                                          (phase_addr[5:2] == RegIrqEnable[3:0]) |
                                          (phase_addr[5:2] == RegTest[3:0])));

  // A COMMIT write finishing now makes the commit pending for the transfer behind it
  assign commit_starting = (state_q == RESP_DATA) & data_write_q & (data_addr_q == RegCommit) & hwdata[0];
  assign commit_start    = commit_starting;

  always_comb begin
    transfer_error = 1'b0;
    if (!addr_mapped || (phase_size != 3'b010) || (phase_addr[1:0] != 2'b00)) begin
      transfer_error = 1'b1;
    end else if (phase_write && !addr_writable) begin
      transfer_error = 1'b1;
    end else if (phase_write && (addr_staging || addr_is_commit) && (commit_pending || commit_starting)) begin
      transfer_error = 1'b1;
    end else if (phase_write && addr_is_commit && mclk_in_reset) begin
      transfer_error = 1'b1;
    end else if (addr_window && mclk_in_reset) begin
      transfer_error = 1'b1;
    end
  end

  // Step the data phase
  always_ff @(posedge hclk or negedge rst_h_n) begin
    if (!rst_h_n) begin
      state_q       <= RESP_IDLE;
      data_addr_q   <= '0;
      data_write_q  <= 1'b0;
      hrdata_q      <= '0;
      win_start     <= 1'b0;
      win_sel       <= '0;
      win_addr      <= '0;
      read_sel_q    <= '0;
    end else begin
      win_start  <= 1'b0;
      read_sel_q <= '0;
      hrdata_q   <= '0;
      case (state_q)
        RESP_READ: begin
          hrdata_q <= read_data;
          state_q  <= RESP_DATA;
        end
        RESP_WINDOW: begin
          if (win_error) begin
            state_q <= RESP_ERROR1;
          end else if (win_done) begin
            hrdata_q <= win_rdata;
            state_q  <= RESP_WINDOW_DONE;
          end
        end
        RESP_ERROR1: begin
          state_q <= RESP_ERROR2;
        end
        default: begin
          if (transfer) begin
            data_addr_q  <= phase_addr[8:2];
            data_write_q <= phase_write;
            if (transfer_error) begin
              state_q <= RESP_ERROR1;
            end else if (addr_window) begin
              win_start <= 1'b1;
              win_sel   <= addr_window_sel;
              win_addr  <= addr_window_index;
              state_q   <= RESP_WINDOW;
            end else if (phase_write) begin
              state_q <= RESP_DATA;
            end else begin
              read_sel_q <= read_sel;
              state_q    <= RESP_READ;
            end
          end else begin
            state_q <= RESP_IDLE;
          end
        end
      endcase
    end
  end

  assign hreadyout = ~held_wait & (state_q != RESP_READ) & (state_q != RESP_WINDOW) & (state_q != RESP_ERROR1);
  assign hresp     = (state_q == RESP_ERROR1) | (state_q == RESP_ERROR2);

  // Write in the last cycle of a data phase
  assign write_enable = (state_q == RESP_DATA) & data_write_q;

  // Staging bank
  always_ff @(posedge hclk or negedge rst_h_n) begin
    if (!rst_h_n) begin
      ch_enable_q   <= CH_ENABLE_RESET[CHANNELS-1:0];
      nco_ftw_q     <= NCO_FTW_RESET;
      servo_kp_q    <= SERVO_KP_RESET;
      servo_ki_q    <= SERVO_KI_RESET;
      dds_nominal_q <= DDS_NOMINAL_RESET;
    end else if (write_enable) begin
      case (data_addr_q)
        RegCtrl:         ch_enable_q          <= hwdata[CHANNELS-1:0];
        RegNcoFtw:       nco_ftw_q            <= hwdata;
        RegServoKp:      servo_kp_q           <= hwdata;
        RegServoKi:      servo_ki_q           <= hwdata;
        RegDdsNominalLo: dds_nominal_q[31:0]  <= hwdata;
        RegDdsNominalHi: dds_nominal_q[47:32] <= hwdata[15:0];
        default: ;
      endcase
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_stage
    always_ff @(posedge hclk or negedge rst_h_n) begin
      if (!rst_h_n) begin
        weight_q[c]       <= WEIGHT_RESET;
        phase_offset_q[c] <= PHASE_OFFSET_RESET;
      end else if (write_enable) begin
        if (data_addr_q == 7'(8'h18 + c)) begin
          weight_q[c] <= hwdata;
        end
        if (data_addr_q == 7'(8'h20 + c)) begin
          phase_offset_q[c] <= hwdata;
        end
      end
    end

    for (genvar k = 0; k < 8; k++) begin : g_kparam
      always_ff @(posedge hclk or negedge rst_h_n) begin
        if (!rst_h_n) begin
          kparam_q[c][k] <= KPARAM_RESET[32*k +: 32];
        end else if (write_enable && (data_addr_q == 7'(64 + 8 * c + k))) begin
          kparam_q[c][k] <= hwdata;
        end
      end

      assign stage_kparam[(8 * c + k) * 32 +: 32] = kparam_q[c][k];
    end

    assign stage_weight[32 * c +: 32]       = weight_q[c];
    assign stage_phase_offset[32 * c +: 32] = phase_offset_q[c];
  end

  assign stage_ch_enable   = ch_enable_q;
  assign stage_nco_ftw     = nco_ftw_q;
  assign stage_servo_kp    = servo_kp_q;
  assign stage_servo_ki    = servo_ki_q;
  assign stage_dds_nominal = dds_nominal_q;

  // Interrupt status, enable and test control. A snapshot setting a bit wins over a clear in the same cycle.
  always_ff @(posedge hclk or negedge rst_h_n) begin
    if (!rst_h_n) begin
      irq_jump_q     <= '0;
      irq_stuck_q    <= '0;
      enable_jump_q  <= '0;
      enable_stuck_q <= '0;
      test_q         <= '0;
      irq_q          <= 1'b0;
    end else begin
      if (write_enable && (data_addr_q == RegIrqStatus)) begin
        irq_jump_q  <= (irq_jump_q & ~hwdata[CHANNELS-1:0]) | ({CHANNELS{snap_publish}} & snap_jump);
        irq_stuck_q <= (irq_stuck_q & ~hwdata[9:8]) | ({2{snap_publish}} & {snap_stuck_d4, snap_stuck_d2});
      end else if (snap_publish) begin
        irq_jump_q  <= irq_jump_q | snap_jump;
        irq_stuck_q <= irq_stuck_q | {snap_stuck_d4, snap_stuck_d2};
      end
      if (write_enable && (data_addr_q == RegIrqEnable)) begin
        enable_jump_q  <= hwdata[CHANNELS-1:0];
        enable_stuck_q <= hwdata[9:8];
      end
      if (write_enable && (data_addr_q == RegTest)) begin
        test_q <= hwdata[1:0];
      end
      irq_q <= |{irq_jump_q & enable_jump_q, irq_stuck_q & enable_stuck_q};
    end
  end

  assign irq       = irq_q;
  assign test_hold = test_q;

  // Decode the register to read in the address phase, so that the wait state holds only an AND-OR tree
  always_comb begin
    for (int i = 0; i < NumDirect; i++) begin
      read_sel[i] = phase_addr[8:2] == DirectAddr[i];
    end
    for (int c = 0; c < CHANNELS; c++) begin
      read_sel[NumDirect + c]            = phase_addr[8:2] == 7'(8'h18 + c);
      read_sel[NumDirect + CHANNELS + c] = phase_addr[8:2] == 7'(8'h20 + c);
      for (int k = 0; k < 8; k++) begin
        read_sel[NumDirect + 2 * CHANNELS + 8 * c + k] = phase_addr[8:2] == 7'(64 + 8 * c + k);
      end
    end
  end

  // Register contents as read
  assign read_word[0]  = IdValue;
  assign read_word[1]  = {16'd0, Version, 8'(CHANNELS)};
  assign read_word[2]  = {28'd0, snap_dds_valid, snap_kram_ready, mclk_in_reset, commit_pending};
  assign read_word[3]  = {22'd0, irq_stuck_q, 3'd0, 5'(irq_jump_q)};
  assign read_word[4]  = {22'd0, enable_stuck_q, 3'd0, 5'(enable_jump_q)};
  assign read_word[5]  = {30'd0, test_q};
  assign read_word[6]  = snap_epoch;
  assign read_word[7]  = {23'd0, snap_hist_ptr};
  assign read_word[8]  = {23'd0, snap_log_ptr};
  assign read_word[9]  = {16'd0, snap_update_cycles};
  assign read_word[10] = {19'd0, 5'(snap_seeded), 3'd0, 5'(snap_meas_ok)};
  assign read_word[11] = {27'd0, 5'(ch_enable_q)};
  assign read_word[12] = nco_ftw_q;
  assign read_word[13] = servo_kp_q;
  assign read_word[14] = servo_ki_q;
  assign read_word[15] = dds_nominal_q[31:0];
  assign read_word[16] = {16'd0, dds_nominal_q[47:32]};

  for (genvar c = 0; c < CHANNELS; c++) begin : g_read_channel
    assign read_word[NumDirect + c]            = weight_q[c];
    assign read_word[NumDirect + CHANNELS + c] = phase_offset_q[c];
    for (genvar k = 0; k < 8; k++) begin : g_read_kparam
      assign read_word[NumDirect + 2 * CHANNELS + 8 * c + k] = kparam_q[c][k];
    end
  end

  // Read multiplexer, registered in the wait state of a register read
  always_comb begin
    for (int b = 0; b < 32; b++) begin
      logic [NumRead-1:0] column;
      for (int i = 0; i < NumRead; i++) begin
        column[i] = read_sel_q[i] & read_word[i][b];
      end
      read_data[b] = |column;
    end
  end

  // Drive hrdata straight from its register. The multiplexer spans the register file and cannot meet the hrdata
  // output budget in the same cycle, so every register read takes one wait state.
  assign hrdata = hrdata_q;

endmodule
