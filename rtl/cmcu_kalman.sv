// Kalman engine

module cmcu_kalman #(
  parameter int CHANNELS = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       clk_test_en,
  input  logic [10:0]                epoch_count,
  input  logic                       cordic_done,
  input  logic [32*CHANNELS-1:0]     meas_phase,
  input  logic [CHANNELS-1:0]        meas_ok,
  input  logic [CHANNELS-1:0]        enable,
  input  logic                       param_load,
  input  logic [8*32*CHANNELS-1:0]   param_words,
  input  logic                       ahb_req,
  input  logic                       ahb_sel_b,
  input  logic [7:0]                 ahb_addr,
  output logic                       param_busy,
  output logic                       kram_ready,
  output logic [32*CHANNELS-1:0]     kf_phase,
  output logic [32*CHANNELS-1:0]     kf_freq,
  output logic [32*CHANNELS-1:0]     kf_var,
  output logic [CHANNELS-1:0]        kf_valid,
  output logic [CHANNELS-1:0]        kf_jump,
  output logic [CHANNELS-1:0]        kf_seeded,
  output logic                       kf_done,
  output logic [15:0]                update_cycles,
  output logic                       ahb_ack,
  output logic [31:0]                ahb_rdata
);

  localparam int PARAM_WORDS = 8 * CHANNELS;

  localparam logic [31:0] KPARAM_DEFAULT [8] = '{
    32'h0000_0100,
    32'h0000_0010,
    32'h0000_0000,
    32'h0000_4000,
    32'h0004_0000,
    32'h0100_0000,
    32'h4000_0000,
    32'h0000_0100
  };

  // Micro-instruction controls
  localparam logic [2:0] CTRL_OP = 3'd0;
  localparam logic [2:0] CTRL_DRAIN = 3'd1;
  localparam logic [2:0] CTRL_WAITDIV = 3'd2;
  localparam logic [2:0] CTRL_BRANCH_NOMEAS = 3'd3;
  localparam logic [2:0] CTRL_BRANCH_NOJUMP = 3'd4;
  localparam logic [2:0] CTRL_END = 3'd5;

  // Field positions in the ROM word
  localparam int F_TARGET = 3;
  localparam int F_RA_ENABLE = 10;
  localparam int F_RA_ADDRESS = 11;
  localparam int F_RB_ENABLE = 16;
  localparam int F_RB_ADDRESS = 17;
  localparam int F_A_SELECT = 21;
  localparam int F_A_MODE = 23;
  localparam int F_B_SELECT = 25;
  localparam int F_ADD_SELECT = 27;
  localparam int F_ADD_SHIFT = 29;
  localparam int F_ADD_NEGATE = 32;
  localparam int F_PRODUCT_SHIFT = 33;
  localparam int F_PRODUCT_NEGATE = 35;
  localparam int F_LOAD = 36;
  localparam int F_ROUND = 37;
  localparam int F_SHIFT = 38;
  localparam int F_LZ_MODE = 44;
  localparam int F_SATURATION = 46;
  localparam int F_WRITE = 49;
  localparam int F_WRITE_RAM = 50;
  localparam int F_WRITE_ADDRESS = 51;
  localparam int F_DIV_START = 56;
  localparam int F_TEST = 57;
  localparam int F_OUTPUT = 58;
  localparam int F_CLAMP = 60;

  // Operand controls travel as instr_q[48:10]
  localparam int F_BASE = 10;

  localparam logic [1:0] SELECT_RA = 2'd1;
  localparam logic [1:0] SELECT_RB = 2'd2;
  localparam logic [1:0] SELECT_MEAS = 2'd3;
  localparam logic [1:0] MODE_HI24 = 2'd1;
  localparam logic [1:0] MODE_U23 = 2'd2;
  localparam logic [1:0] B_RA_LO24 = 2'd1;
  localparam logic [1:0] B_RA_HI24 = 2'd2;
  localparam logic [1:0] B_RECIP = 2'd3;
  localparam logic [1:0] LZ_ADD = 2'd1;
  localparam logic [1:0] LZ_SUB = 2'd2;
  localparam logic [1:0] OUT_PHASE = 2'd1;
  localparam logic [1:0] OUT_FREQ = 2'd2;
  localparam logic [1:0] OUT_VAR = 2'd3;

  // RAM ports
  logic        kram_a_a_cs;
  logic [7:0]  kram_a_a_addr;
  logic [31:0] kram_a_a_rdata;
  logic        kram_a_b_cs;
  logic        kram_a_b_we;
  logic [7:0]  kram_a_b_addr;
  logic [31:0] kram_a_b_wdata;
  logic [31:0] kram_a_b_rdata;
  logic        kram_b_a_cs;
  logic [7:0]  kram_b_a_addr;
  logic [31:0] kram_b_a_rdata;
  logic        kram_b_b_cs;
  logic        kram_b_b_we;
  logic [7:0]  kram_b_b_addr;
  logic [31:0] kram_b_b_wdata;
  logic [31:0] kram_b_b_rdata;

  cmcu_sram_dp256x32 u_kram_a (
    .clk     (clk),
    .rst_n   (rst_n),
    .a_cs    (kram_a_a_cs),
    .a_addr  (kram_a_a_addr),
    .a_rdata (kram_a_a_rdata),
    .b_cs    (kram_a_b_cs),
    .b_we    (kram_a_b_we),
    .b_addr  (kram_a_b_addr),
    .b_wdata (kram_a_b_wdata),
    .b_rdata (kram_a_b_rdata)
  );

  cmcu_sram_dp256x32 u_kram_b (
    .clk     (clk),
    .rst_n   (rst_n),
    .a_cs    (kram_b_a_cs),
    .a_addr  (kram_b_a_addr),
    .a_rdata (kram_b_a_rdata),
    .b_cs    (kram_b_b_cs),
    .b_we    (kram_b_b_we),
    .b_addr  (kram_b_b_addr),
    .b_wdata (kram_b_b_wdata),
    .b_rdata (kram_b_b_rdata)
  );

  // RAM initialization after reset
  logic       init_busy_q;
  logic [7:0] init_address_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_busy_q <= 1'b1;
      init_address_q <= '0;
    end else if (init_busy_q) begin
      init_address_q <= init_address_q + 8'd1;
      if (init_address_q == 8'hFF) begin
        init_busy_q <= 1'b0;
      end
    end
  end

  logic [31:0] init_value_b;

  always_comb begin
    init_value_b = '0;
    if (32'(init_address_q[7:4]) < CHANNELS && !init_address_q[3]) begin
      init_value_b = KPARAM_DEFAULT[init_address_q[2:0]];
    end
  end

  assign kram_ready = !init_busy_q;

  // Engine state
  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_CHANNEL,
    ENGINE_RUN
  } engine_t;

  engine_t engine_q;
  logic    engine_idle;

  assign engine_idle = (engine_q == ENGINE_IDLE);

  // Parameter copy into u_kram_b
  logic       param_request_q;
  logic [5:0] param_index_q;
  logic       param_write;

  assign param_write = param_request_q && !init_busy_q && engine_idle && !param_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      param_request_q <= 1'b0;
      param_index_q <= '0;
    end else if (param_load) begin
      param_request_q <= 1'b1;
      param_index_q <= '0;
    end else if (param_write) begin
      param_index_q <= param_index_q + 6'd1;
      if (32'(param_index_q) == PARAM_WORDS - 1) begin
        param_request_q <= 1'b0;
      end
    end
  end

  assign param_busy = param_request_q;

  // Micro-instruction register and fields
  logic [60:0] rom_word;
  logic [60:0] instr_q;
  logic [6:0]  pc_q;
  logic [6:0]  rom_address;
  logic [6:0]  seed_entry;
  logic [6:0]  predict_entry;

  cmcu_kalman_rom u_rom (
    .address       (rom_address),
    .word          (rom_word),
    .seed_entry    (seed_entry),
    .predict_entry (predict_entry)
  );

  logic [2:0] instr_control;
  logic [6:0] instr_target;
  logic       instr_ra_enable;
  logic [4:0] instr_ra_address;
  logic       instr_rb_enable;
  logic [3:0] instr_rb_address;
  logic [1:0] instr_lz_mode;
  logic [5:0] instr_shift;

  assign instr_control = instr_q[2:0];
  assign instr_target = instr_q[F_TARGET +: 7];
  assign instr_ra_enable = instr_q[F_RA_ENABLE];
  assign instr_ra_address = instr_q[F_RA_ADDRESS +: 5];
  assign instr_rb_enable = instr_q[F_RB_ENABLE];
  assign instr_rb_address = instr_q[F_RB_ADDRESS +: 4];
  assign instr_shift = instr_q[F_SHIFT +: 6];
  assign instr_lz_mode = instr_q[F_LZ_MODE +: 2];

  // Operation pipeline, stage k holds the op issued k cycles ago
  logic [6:1]  stage_valid_q;
  logic [6:1]  stage_write_q;
  logic [6:1]  stage_write_b_q;
  logic [4:0]  stage_write_address_q [6:1];
  logic [6:1]  stage_div_start_q;
  logic [6:1]  stage_test_q;
  logic [1:0]  stage_output_q [6:1];
  logic [38:0] stage_control_q [2:1];
  logic [5:0]  stage_shift_q [2:1];
  logic [2:1]  stage_clamp_q;

  logic in_flight;
  logic div_start_in_flight;

  assign in_flight = |stage_valid_q;
  assign div_start_in_flight = |(stage_valid_q & stage_div_start_q);

  // Sequencer
  logic [2:0]  channel_q;
  logic [31:0] measurement_q;
  logic        measurement_ok_q;
  logic        jump_q;
  logic [CHANNELS-1:0] seeded_q;
  logic [CHANNELS-1:0] reacquire_q;
  logic        reacquire_run_q;
  logic [15:0] cycle_count_q;
  logic        div_busy;
  logic [4:0]  div_shift;
  logic [23:0] div_reciprocal;

  logic running;
  logic issue;
  logic advance;
  logic branch_taken;
  logic channel_end;
  logic channel_skip;
  logic channel_start;
  logic last_channel;

  assign running = (engine_q == ENGINE_RUN);
  assign last_channel = (32'(channel_q) == CHANNELS - 1);

  always_comb begin
    issue = 1'b0;
    advance = 1'b0;
    branch_taken = 1'b0;
    channel_end = 1'b0;
    if (running) begin
      case (instr_control)
        CTRL_OP: begin
          issue = 1'b1;
          advance = 1'b1;
        end
        CTRL_DRAIN: advance = !in_flight;
        CTRL_WAITDIV: advance = !div_busy && !div_start_in_flight;
        CTRL_BRANCH_NOMEAS: begin
          advance = 1'b1;
          branch_taken = !measurement_ok_q;
        end
        CTRL_BRANCH_NOJUMP: begin
          advance = 1'b1;
          branch_taken = !jump_q || reacquire_run_q;
        end
        CTRL_END: channel_end = !in_flight;
        default: begin
        end
      endcase
    end
  end

  // A channel runs if enabled and either seeded or given a valid measurement
  logic channel_enable;
  logic channel_meas_ok;
  logic channel_seeded;

  assign channel_enable = enable[channel_q];
  assign channel_meas_ok = meas_ok[channel_q];
  assign channel_seeded = seeded_q[channel_q];
  assign channel_skip = (engine_q == ENGINE_CHANNEL) && !(channel_enable && (channel_meas_ok || channel_seeded));
  assign channel_start = (engine_q == ENGINE_CHANNEL) && !channel_skip;

  always_comb begin
    if (channel_start) begin
      rom_address = (channel_meas_ok && !channel_seeded) ? seed_entry : predict_entry;
    end else if (branch_taken) begin
      rom_address = instr_target;
    end else if (advance) begin
      rom_address = pc_q + 7'd1;
    end else begin
      rom_address = pc_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pc_q <= '0;
      instr_q <= '0;
    end else begin
      pc_q <= rom_address;
      instr_q <= rom_word;
    end
  end

  // Start after the CORDIC, never during a parameter copy
  logic start_pending_q;
  logic engine_launch;

  assign engine_launch = engine_idle && start_pending_q && !param_request_q && !param_load && !init_busy_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending_q <= 1'b0;
    end else if (cordic_done) begin
      start_pending_q <= 1'b1;
    end else if (engine_launch) begin
      start_pending_q <= 1'b0;
    end
  end

  logic next_channel;
  logic done_q;

  assign next_channel = channel_skip || channel_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_q <= ENGINE_IDLE;
      channel_q <= '0;
      done_q <= 1'b0;
      kf_done <= 1'b0;
    end else begin
      done_q <= 1'b0;
      kf_done <= done_q;
      if (engine_launch) begin
        engine_q <= ENGINE_CHANNEL;
        channel_q <= '0;
      end else if (channel_start) begin
        engine_q <= ENGINE_RUN;
      end else if (next_channel) begin
        if (last_channel) begin
          engine_q <= ENGINE_IDLE;
          done_q <= 1'b1;
        end else begin
          engine_q <= ENGINE_CHANNEL;
          channel_q <= channel_q + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measurement_q <= '0;
      measurement_ok_q <= 1'b0;
      reacquire_run_q <= 1'b0;
    end else if (channel_start) begin
      measurement_q <= meas_phase[32*channel_q +: 32];
      measurement_ok_q <= channel_meas_ok;
      reacquire_run_q <= reacquire_q[channel_q];
    end
  end

  // Count cycles of each channel run, keep the largest
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count_q <= '0;
      update_cycles <= '0;
    end else begin
      if (channel_start) begin
        cycle_count_q <= 16'd1;
      end else if (running) begin
        cycle_count_q <= cycle_count_q + 16'd1;
      end
      if (channel_end && (cycle_count_q + 16'd1) > update_cycles) begin
        update_cycles <= cycle_count_q + 16'd1;
      end
    end
  end

  // Issue: effective shift with the divider's normalization
  logic [5:0] shift_effective;

  always_comb begin
    case (instr_lz_mode)
      LZ_ADD: shift_effective = instr_shift + {1'b0, div_shift};
      LZ_SUB: shift_effective = instr_shift - {1'b0, div_shift};
      default: shift_effective = instr_shift;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid_q <= '0;
      stage_write_q <= '0;
      stage_write_b_q <= '0;
      stage_div_start_q <= '0;
      stage_test_q <= '0;
      for (int k = 1; k <= 6; k++) begin
        stage_write_address_q[k] <= '0;
        stage_output_q[k] <= '0;
      end
      stage_control_q[1] <= '0;
      stage_control_q[2] <= '0;
      stage_shift_q[1] <= '0;
      stage_shift_q[2] <= '0;
      stage_clamp_q <= '0;
    end else begin
      stage_valid_q <= {stage_valid_q[5:1], issue};
      stage_write_q <= {stage_write_q[5:1], issue && instr_q[F_WRITE]};
      stage_write_b_q <= {stage_write_b_q[5:1], instr_q[F_WRITE_RAM]};
      stage_div_start_q <= {stage_div_start_q[5:1], instr_q[F_DIV_START]};
      stage_test_q <= {stage_test_q[5:1], instr_q[F_TEST]};
      stage_write_address_q[1] <= instr_q[F_WRITE_ADDRESS +: 5];
      stage_output_q[1] <= instr_q[F_OUTPUT +: 2];
      for (int k = 2; k <= 6; k++) begin
        stage_write_address_q[k] <= stage_write_address_q[k-1];
        stage_output_q[k] <= stage_output_q[k-1];
      end
      stage_control_q[1] <= instr_q[48:10];
      stage_control_q[2] <= stage_control_q[1];
      stage_shift_q[1] <= shift_effective;
      stage_shift_q[2] <= stage_shift_q[1];
      stage_clamp_q <= {stage_clamp_q[1], instr_q[F_CLAMP]};
    end
  end

  // Decode operand picks one stage early, so the operand stage is a flat AND-OR
  logic [1:0] pick_a_select;
  logic [1:0] pick_a_mode;
  logic [1:0] pick_b_select;
  logic [1:0] pick_add_select;
  logic [5:0] pick_a_q;
  logic [3:0] pick_b_q;
  logic [2:0] pick_add_q;

  assign pick_a_select = stage_control_q[1][F_A_SELECT-F_BASE +: 2];
  assign pick_a_mode = stage_control_q[1][F_A_MODE-F_BASE +: 2];
  assign pick_b_select = stage_control_q[1][F_B_SELECT-F_BASE +: 2];
  assign pick_add_select = stage_control_q[1][F_ADD_SELECT-F_BASE +: 2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_a_q <= '0;
      pick_b_q <= '0;
      pick_add_q <= '0;
    end else begin
      pick_a_q[0] <= (pick_a_select == SELECT_RA) && (pick_a_mode != MODE_HI24) && (pick_a_mode != MODE_U23);
      pick_a_q[1] <= (pick_a_select == SELECT_RA) && (pick_a_mode == MODE_HI24);
      pick_a_q[2] <= (pick_a_select == SELECT_RA) && (pick_a_mode == MODE_U23);
      pick_a_q[3] <= (pick_a_select == SELECT_RB) && (pick_a_mode != MODE_HI24) && (pick_a_mode != MODE_U23);
      pick_a_q[4] <= (pick_a_select == SELECT_RB) && (pick_a_mode == MODE_HI24);
      pick_a_q[5] <= (pick_a_select == SELECT_RB) && (pick_a_mode == MODE_U23);
      pick_b_q[0] <= (pick_b_select != B_RA_LO24) && (pick_b_select != B_RA_HI24) && (pick_b_select != B_RECIP);
      pick_b_q[1] <= (pick_b_select == B_RA_LO24);
      pick_b_q[2] <= (pick_b_select == B_RA_HI24);
      pick_b_q[3] <= (pick_b_select == B_RECIP);
      pick_add_q[0] <= (pick_add_select == SELECT_RA);
      pick_add_q[1] <= (pick_add_select == SELECT_RB);
      pick_add_q[2] <= (pick_add_select == SELECT_MEAS);
    end
  end

  // Operand stage: RAM data straight from the pin-edge registers
  logic [38:0] operand_control;
  logic [23:0] operand_a;
  logic [23:0] operand_b;
  logic [31:0] addend;

  assign operand_control = stage_control_q[2];

  assign operand_a = ({24{pick_a_q[0]}} & kram_a_a_rdata[23:0])
                   | ({24{pick_a_q[1]}} & kram_a_a_rdata[31:8])
                   | ({24{pick_a_q[2]}} & {1'b0, kram_a_a_rdata[22:0]})
                   | ({24{pick_a_q[3]}} & kram_b_a_rdata[23:0])
                   | ({24{pick_a_q[4]}} & kram_b_a_rdata[31:8])
                   | ({24{pick_a_q[5]}} & {1'b0, kram_b_a_rdata[22:0]});

  assign operand_b = ({24{pick_b_q[0]}} & 24'd1)
                   | ({24{pick_b_q[1]}} & kram_a_a_rdata[23:0])
                   | ({24{pick_b_q[2]}} & kram_a_a_rdata[31:8])
                   | ({24{pick_b_q[3]}} & div_reciprocal);

  assign addend = ({32{pick_add_q[0]}} & kram_a_a_rdata)
                | ({32{pick_add_q[1]}} & kram_b_a_rdata)
                | ({32{pick_add_q[2]}} & measurement_q);

  // Datapath clock, open while the engine runs
  logic gated_clk;

  cmcu_clkgate u_datapath_gate (
    .clk         (clk),
    .enable      (!engine_idle),
    .test_enable (clk_test_en),
    .gclk        (gated_clk)
  );

  logic [31:0] mac_result;
  logic        mac_positive;

  cmcu_mac u_mac (
    .clk            (gated_clk),
    .rst_n          (rst_n),
    .valid          (stage_valid_q[2]),
    .operand_a      (operand_a),
    .operand_b      (operand_b),
    .addend         (addend),
    .addend_shift   (operand_control[F_ADD_SHIFT-F_BASE +: 3]),
    .addend_negate  (operand_control[F_ADD_NEGATE-F_BASE]),
    .addend_clamp   (stage_clamp_q[2]),
    .product_shift  (operand_control[F_PRODUCT_SHIFT-F_BASE +: 2]),
    .product_negate (operand_control[F_PRODUCT_NEGATE-F_BASE]),
    .load           (operand_control[F_LOAD-F_BASE]),
    .round          (operand_control[F_ROUND-F_BASE]),
    .result_shift   (stage_shift_q[2]),
    .saturation     (operand_control[F_SATURATION-F_BASE +: 3]),
    .result         (mac_result),
    .positive       (mac_positive)
  );

  logic divider_start;

  assign divider_start = stage_valid_q[6] && stage_div_start_q[6];

  cmcu_divider u_divider (
    .clk             (gated_clk),
    .rst_n           (rst_n),
    .start           (divider_start),
    .divisor         (mac_result),
    .busy            (div_busy),
    .reciprocal      (div_reciprocal),
    .normalize_shift (div_shift)
  );

  // Write-back stage
  logic engine_write_a;
  logic engine_write_b;
  logic [31:0] staged_phase_q;
  logic [31:0] staged_freq_q;
  logic [31:0] staged_var_q;

  assign engine_write_a = stage_write_q[6] && !stage_write_b_q[6];
  assign engine_write_b = stage_write_q[6] && stage_write_b_q[6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_phase_q <= '0;
      staged_freq_q <= '0;
      staged_var_q <= '0;
    end else if (stage_valid_q[6]) begin
      if (stage_output_q[6] == OUT_PHASE) begin
        staged_phase_q <= mac_result;
      end
      if (stage_output_q[6] == OUT_FREQ) begin
        staged_freq_q <= mac_result;
      end
      if (stage_output_q[6] == OUT_VAR) begin
        staged_var_q <= mac_result;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      jump_q <= 1'b0;
    end else if (channel_start) begin
      jump_q <= 1'b0;
    end else if (stage_valid_q[6] && stage_test_q[6]) begin
      jump_q <= mac_positive;
    end
  end

  // Commit the results one cycle after END so the wide enables start at a register.
  // The staged words and jump_q stay put for that cycle, the next channel has not issued yet.
  logic       commit_q;
  logic [2:0] commit_channel_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_q <= 1'b0;
      commit_channel_q <= '0;
    end else begin
      commit_q <= channel_end;
      commit_channel_q <= channel_q;
    end
  end

  // Results, held until the channel's next run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kf_phase <= '0;
      kf_freq <= '0;
      kf_var <= '0;
      kf_valid <= '0;
      kf_jump <= '0;
      kf_seeded <= '0;
      seeded_q <= '0;
      reacquire_q <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (commit_q && 32'(commit_channel_q) == c) begin
          kf_phase[32*c +: 32] <= staged_phase_q;
          kf_freq[32*c +: 32] <= staged_freq_q;
          kf_var[32*c +: 32] <= staged_var_q;
          kf_valid[c] <= 1'b1;
          kf_jump[c] <= jump_q;
          kf_seeded[c] <= 1'b1;
          seeded_q[c] <= 1'b1;
          // Let the run after a seed or a reinflation update without reinflating again
          reacquire_q[c] <= !seeded_q[c] || (jump_q && !reacquire_q[c]);
        end else if (channel_skip && 32'(channel_q) == c) begin
          kf_valid[c] <= 1'b0;
          kf_jump[c] <= 1'b0;
          if (!channel_enable) begin
            kf_seeded[c] <= 1'b0;
            seeded_q[c] <= 1'b0;
          end
        end
      end
    end
  end

  // Window reads through port B, in a cycle without a port B write
  logic       window_pending_q;
  logic       window_serve;
  logic [2:1] window_stage_q;
  logic       window_sel_b_q;

  always_comb begin
    if (ahb_sel_b) begin
      window_serve = window_pending_q && !init_busy_q && !param_write && !engine_write_b;
    end else begin
      window_serve = window_pending_q && !init_busy_q && !engine_write_a;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_pending_q <= 1'b0;
      window_stage_q <= '0;
      window_sel_b_q <= 1'b0;
      ahb_ack <= 1'b0;
      ahb_rdata <= '0;
    end else begin
      if (ahb_req) begin
        window_pending_q <= 1'b1;
      end else if (window_serve) begin
        window_pending_q <= 1'b0;
      end
      window_stage_q <= {window_stage_q[1], window_serve};
      if (window_serve) begin
        window_sel_b_q <= ahb_sel_b;
      end
      ahb_ack <= window_stage_q[2];
      if (window_stage_q[2]) begin
        ahb_rdata <= window_sel_b_q ? kram_b_b_rdata : kram_a_b_rdata;
      end
    end
  end

  // Port A: engine reads
  assign kram_a_a_cs = issue && instr_ra_enable;
  assign kram_a_a_addr = {channel_q, instr_ra_address};
  assign kram_b_a_cs = issue && instr_rb_enable;
  assign kram_b_a_addr = {1'b0, channel_q, instr_rb_address};

  // Port B: initialization, parameter copy, engine writes, window reads
  always_comb begin
    kram_a_b_cs = 1'b0;
    kram_a_b_we = 1'b0;
    kram_a_b_addr = ahb_addr;
    kram_a_b_wdata = mac_result;
    if (init_busy_q) begin
      kram_a_b_cs = 1'b1;
      kram_a_b_we = 1'b1;
      kram_a_b_addr = init_address_q;
      kram_a_b_wdata = '0;
    end else if (engine_write_a) begin
      kram_a_b_cs = 1'b1;
      kram_a_b_we = 1'b1;
      kram_a_b_addr = {channel_q, stage_write_address_q[6]};
    end else if (window_serve && !ahb_sel_b) begin
      kram_a_b_cs = 1'b1;
    end
  end

  always_comb begin
    kram_b_b_cs = 1'b0;
    kram_b_b_we = 1'b0;
    kram_b_b_addr = ahb_addr;
    kram_b_b_wdata = mac_result;
    if (init_busy_q) begin
      kram_b_b_cs = 1'b1;
      kram_b_b_we = 1'b1;
      kram_b_b_addr = init_address_q;
      kram_b_b_wdata = init_value_b;
    end else if (param_write) begin
      kram_b_b_cs = 1'b1;
      kram_b_b_we = 1'b1;
      kram_b_b_addr = {1'b0, param_index_q[5:3], 1'b0, param_index_q[2:0]};
      kram_b_b_wdata = param_words[32*param_index_q +: 32];
    end else if (engine_write_b) begin
      kram_b_b_cs = 1'b1;
      kram_b_b_we = 1'b1;
      kram_b_b_addr = {1'b0, channel_q, stage_write_address_q[6][3:0]};
    end else if (window_serve && ahb_sel_b) begin
      kram_b_b_cs = 1'b1;
    end
  end

  // Microcode hazards
  logic read_after_write_a;
  logic read_after_write_b;

  always_comb begin
    read_after_write_a = 1'b0;
    read_after_write_b = 1'b0;
    for (int k = 1; k <= 6; k++) begin
      if (stage_write_q[k] && !stage_write_b_q[k] && stage_write_address_q[k] == instr_ra_address) begin
        read_after_write_a = kram_a_a_cs;
      end
      if (stage_write_q[k] && stage_write_b_q[k] && stage_write_address_q[k][3:0] == instr_rb_address) begin
        read_after_write_b = kram_b_a_cs;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!read_after_write_a && !read_after_write_b)
        else $error("cmcu_kalman: microcode reads a word with a write in the pipeline");
      assert (!(kram_a_a_cs && kram_a_b_cs && kram_a_b_we && kram_a_a_addr == kram_a_b_addr))
        else $error("cmcu_kalman: u_kram_a port A reads the word port B writes");
      assert (!(kram_b_a_cs && kram_b_b_cs && kram_b_b_we && kram_b_a_addr == kram_b_b_addr))
        else $error("cmcu_kalman: u_kram_b port A reads the word port B writes");
    end
  end

endmodule
