// CORDIC and phase unwrap

module cmcu_cordic #(
  parameter int CHANNELS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   clk_test_en,
  input  logic [10:0]            epoch_count,
  input  logic [24*CHANNELS-1:0] i_words,
  input  logic [24*CHANNELS-1:0] q_words,
  input  logic [CHANNELS-1:0]    meas_valid,
  input  logic [CHANNELS-1:0]    enable,
  input  logic [32*CHANNELS-1:0] phase_offset,
  output logic [32*CHANNELS-1:0] meas_phase,
  output logic [CHANNELS-1:0]    meas_ok,
  output logic                   cordic_done,
  output logic                   hist_we,
  output logic [2:0]             hist_channel,
  output logic [31:0]            hist_word
);

  localparam logic [10:0] START_COUNT = 11'd32;
  localparam logic [4:0]  LOAD_STEP = 5'd0;
  localparam logic [4:0]  ROUND_STEP = 5'd17;
  localparam logic [4:0]  UNWRAP_STEP = 5'd18;
  localparam logic [4:0]  LAST_STEP = 5'd19;

  // Entry i is round(atan(2^-i) / (2 pi) * 2^24)
  localparam logic [23:0] ATAN [16] = '{
    24'd2097152, 24'd1238021, 24'd654136, 24'd332050, 24'd166669, 24'd83416, 24'd41718, 24'd20860,
    24'd10430, 24'd5215, 24'd2608, 24'd1304, 24'd652, 24'd326, 24'd163, 24'd81
  };

  logic               busy_q;
  logic [2:0]         channel_q;
  logic [4:0]         step_q;
  logic               last_step;
  logic               last_channel;
  logic               hist_we_q;
  logic [2:0]         hist_channel_q;
  logic               cordic_done_q;
  logic               gclk;
  logic signed [23:0] load_i;
  logic signed [23:0] load_q;
  logic               load_negative;
  logic signed [29:0] load_x;
  logic signed [29:0] load_y;
  logic signed [29:0] x_q;
  logic signed [29:0] y_q;
  logic [23:0]        z_q;
  logic [3:0]         shift;
  logic signed [29:0] x_shifted;
  logic signed [29:0] y_shifted;
  logic [15:0]        angle_q;
  logic               valid_q;
  logic [31:0]        unwrapped_q [CHANNELS];
  logic [CHANNELS-1:0] seeded_q;
  logic [31:0]        unwrapped;
  logic [15:0]        angle_step;
  logic [31:0]        offset_q;
  logic [31:0]        phase;
  logic [31:0]        meas_phase_q [CHANNELS];
  logic [CHANNELS-1:0] meas_ok_q;
  logic [31:0]        hist_word_q;

  // Sequence the channels from the fixed start count
  assign last_step = step_q == LAST_STEP;
  assign last_channel = channel_q == 3'(CHANNELS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      channel_q <= '0;
      step_q <= '0;
    end else if (!busy_q) begin
      if (epoch_count == START_COUNT) begin
        busy_q <= 1'b1;
        channel_q <= '0;
        step_q <= LOAD_STEP;
      end
    end else if (last_step) begin
      step_q <= LOAD_STEP;
      if (last_channel) begin
        busy_q <= 1'b0;
      end else begin
        channel_q <= channel_q + 3'd1;
      end
    end else begin
      step_q <= step_q + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_we_q <= 1'b0;
      hist_channel_q <= '0;
      cordic_done_q <= 1'b0;
    end else begin
      hist_we_q <= busy_q & last_step;
      hist_channel_q <= channel_q;
      cordic_done_q <= busy_q & last_step & last_channel;
    end
  end

  assign hist_we = hist_we_q;
  assign hist_channel = hist_channel_q;
  assign cordic_done = cordic_done_q;

  // Gate the datapath clock outside the run
  cmcu_clkgate u_clkgate (
    .clk         (clk),
    .enable      (busy_q),
    .test_enable (clk_test_en),
    .gclk        (gclk)
  );

  // Load the channel, turned into the right half-plane
  assign load_i = i_words[24*channel_q +: 24];
  assign load_q = q_words[24*channel_q +: 24];
  assign load_negative = load_i[23];
  assign load_x = load_negative ? -(30'(load_i) <<< 4) : (30'(load_i) <<< 4);
  assign load_y = load_negative ? -(30'(load_q) <<< 4) : (30'(load_q) <<< 4);

  // Rotate toward the positive x axis, one iteration a cycle
  assign shift = 4'(step_q - 5'd1);
  assign x_shifted = x_q >>> shift;
  assign y_shifted = y_q >>> shift;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      x_q <= '0;
      y_q <= '0;
      z_q <= '0;
      valid_q <= 1'b0;
    end else if (busy_q && step_q == LOAD_STEP) begin
      x_q <= load_x;
      y_q <= load_y;
      z_q <= {load_negative, 23'd0};
      valid_q <= meas_valid[channel_q] & enable[channel_q];
    end else if (busy_q && step_q < ROUND_STEP) begin
      if (y_q[29]) begin
        x_q <= x_q - y_shifted;
        y_q <= y_q + x_shifted;
        z_q <= z_q - ATAN[shift];
      end else begin
        x_q <= x_q + y_shifted;
        y_q <= y_q - x_shifted;
        z_q <= z_q + ATAN[shift];
      end
    end
  end

  // Round the angle to 16 bits
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      angle_q <= '0;
    end else if (busy_q && step_q == ROUND_STEP) begin
      angle_q <= z_q[23:8] + {15'd0, z_q[7]};
    end
  end

  // Unwrap against the channel's reference, seeded by its first valid angle
  assign unwrapped = unwrapped_q[channel_q];
  assign angle_step = angle_q - unwrapped[15:0];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        unwrapped_q[c] <= '0;
      end
      seeded_q <= '0;
    end else if (busy_q && step_q == UNWRAP_STEP && valid_q) begin
      if (seeded_q[channel_q]) begin
        unwrapped_q[channel_q] <= unwrapped + {{16{angle_step[15]}}, angle_step};
      end else begin
        unwrapped_q[channel_q] <= {16'd0, angle_q};
      end
      seeded_q[channel_q] <= 1'b1;
    end
  end

  // Take the channel's offset at its load, which keeps the select out of the add. The active configuration only
  // changes at count 0, before the run starts.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      offset_q <= '0;
    end else if (busy_q && step_q == LOAD_STEP) begin
      offset_q <= phase_offset[32*channel_q +: 32];
    end
  end

  // Add the offset and hand the phase to the Kalman engine and the history
  assign phase = unwrapped + offset_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        meas_phase_q[c] <= '0;
      end
      meas_ok_q <= '0;
      hist_word_q <= '0;
    end else if (busy_q && last_step) begin
      meas_phase_q[channel_q] <= phase;
      meas_ok_q[channel_q] <= valid_q;
      hist_word_q <= {phase[31:1], valid_q};
    end
  end

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      meas_phase[32*c +: 32] = meas_phase_q[c];
    end
  end

  assign meas_ok = meas_ok_q;
  assign hist_word = hist_word_q;

endmodule
