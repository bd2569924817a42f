// Ensemble timescale and DDS steering

module cmcu_ensemble #(
  parameter int          CHANNELS  = 4,
  parameter int          FREQ_FRAC = 16,
  parameter logic [47:0] FTW_RESET = 48'h5555_5555_5555
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   rst_ftw_n,
  input  logic                   handoff,
  input  logic [32*CHANNELS-1:0] kf_phase,
  input  logic [32*CHANNELS-1:0] kf_freq,
  input  logic [32*CHANNELS-1:0] kf_var,
  input  logic [CHANNELS-1:0]    kf_valid,
  input  logic [CHANNELS-1:0]    kf_jump,
  input  logic [CHANNELS-1:0]    kf_seeded,
  input  logic [CHANNELS-1:0]    enable,
  input  logic [32*CHANNELS-1:0] weight,
  input  logic [31:0]            servo_kp,
  input  logic [31:0]            servo_ki,
  input  logic [47:0]            dds_nominal,
  output logic [47:0]            dds_ftw,
  output logic [47:0]            target_word,
  output logic [3:0]             target_flags,
  output logic                   dds_valid
);

  typedef enum logic [3:0] {
    IDLE,
    CONFIG,
    SCAN,
    WEIGHT_LOAD,
    WEIGHT_DIVIDE,
    ACCUMULATE,
    PHASE_LOAD,
    PHASE_DIVIDE,
    FREQ_LOAD,
    FREQ_DIVIDE,
    TIMESCALE,
    ERROR,
    PROPORTIONAL,
    INTEGRAL,
    TARGET
  } state_t;

  localparam int LAST = CHANNELS - 1;
  localparam int STEP_BITS = 3;

  // Captured Kalman results
  logic [CHANNELS-1:0][31:0] phase_q;
  logic [CHANNELS-1:0][31:0] previous_phase_q;
  logic [CHANNELS-1:0][31:0] freq_q;
  logic [CHANNELS-1:0][31:0] var_q;
  logic [CHANNELS-1:0]       valid_q;
  logic [CHANNELS-1:0]       previous_valid_q;
  logic [CHANNELS-1:0]       jump_q;
  logic [CHANNELS-1:0]       seeded_q;
  logic [CHANNELS-1:0]       previous_seeded_q;

  // Configuration of the epoch
  logic [CHANNELS-1:0][15:0] weight_factor_q;
  logic [23:0]               kp_q;
  logic [23:0]               ki_q;
  logic [47:0]               nominal_q;

  // Sequencer
  state_t                    state_q;
  logic [2:0]                channel_q;
  logic [1:0]                part_q;
  logic [3:0]                count_q;
  logic [CHANNELS-1:0]       usable_q;
  logic                      any_jump_q;
  logic [CHANNELS-1:0][4:0]  exponent_q;
  logic [4:0]                smallest_q;
  logic [CHANNELS-1:0][23:0] channel_weight_q;
  logic [26:0]               weight_sum_q;
  logic signed [63:0]        phase_sum_q;
  logic signed [63:0]        freq_sum_q;
  logic                      negative_q;
  logic signed [47:0]        mean_phase_q;
  logic signed [47:0]        mean_freq_q;

  // Divider
  logic [27:0]               remainder_q;
  logic [47:0]               dividend_q;
  logic [26:0]               divisor_q;
  logic [47:0]               quotient_q;
  logic [27:0]               remainder_next;
  logic [47:0]               dividend_next;
  logic [47:0]               quotient_next;

  // Timescale and servo
  logic [47:0]               timescale_phase_q;
  logic signed [47:0]        timescale_freq_q;
  logic signed [23:0]        error_q;
  logic signed [40:0]        proportional_q;
  logic signed [63:0]        integral_q;
  logic                      saturated_q;
  logic [47:0]               result_word_q;
  logic [3:0]                result_flags_q;
  logic                      result_ready_q;

  // Steering phase and ramp
  logic [63:0]               steer_phase_q;
  logic [63:0]               steer_snapshot_q;
  logic [63:0]               steer_next;
  logic signed [48:0]        steer_diff;
  logic [8:0]                slot_q;
  logic signed [39:0]        step_q;
  logic signed [48:0]        ramp_delta;
  logic signed [48:0]        ramp_rounded;
  logic signed [39:0]        ramp_step;
  logic [47:0]               dds_ftw_q;
  logic [47:0]               target_word_q;
  logic [3:0]                target_flags_q;
  logic                      dds_valid_q;

  // Select the channel in work
  logic [31:0]               sel_phase_diff;
  logic [31:0]               sel_freq;
  logic [31:0]               sel_var;
  logic [15:0]               sel_weight_factor;
  logic [23:0]               sel_weight;
  logic                      sel_usable;

  always_comb begin
    sel_phase_diff = phase_q[channel_q] - previous_phase_q[channel_q];
    sel_freq = freq_q[channel_q];
    sel_var = (var_q[channel_q] == 32'd0) ? 32'd1 : var_q[channel_q];
    sel_weight_factor = weight_factor_q[channel_q];
    sel_weight = channel_weight_q[channel_q];
    sel_usable = usable_q[channel_q];
  end

  // Usable channels of the captured result
  logic [CHANNELS-1:0] usable_next;
  logic                any_jump_next;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      usable_next[c] = enable[c] & valid_q[c] & previous_valid_q[c] & ~jump_q[c]
                       & ~(seeded_q[c] & ~previous_seeded_q[c])
                       & (weight[32*c +: 16] != 16'd0);
    end
    any_jump_next = |(enable & jump_q);
  end

  // Split the variance into exponent and 16-bit mantissa
  logic [4:0]  sel_exponent;
  logic [31:0] sel_aligned;
  logic [15:0] sel_mantissa;
  logic [4:0]  sel_shift;

  always_comb begin
    sel_exponent = 5'd0;
    for (int i = 0; i < 32; i++) begin
      if (sel_var[i]) begin
        sel_exponent = 5'(i);
      end
    end
    sel_aligned = sel_var << (5'd31 - exponent_q[channel_q]);
    sel_mantissa = sel_aligned[31:16];
    sel_shift = exponent_q[channel_q] - smallest_q;
  end

  // Divide STEP_BITS quotient bits per cycle
  always_comb begin
    logic [28:0] trial;
    remainder_next = remainder_q;
    dividend_next = dividend_q;
    quotient_next = quotient_q;
    for (int i = 0; i < STEP_BITS; i++) begin
      trial = {remainder_next, dividend_next[47]};
      dividend_next = {dividend_next[46:0], 1'b0};
      if (trial >= {2'b0, divisor_q}) begin
        trial = trial - {2'b0, divisor_q};
        quotient_next = {quotient_next[46:0], 1'b1};
      end else begin
        quotient_next = {quotient_next[46:0], 1'b0};
      end
      remainder_next = trial[27:0];
    end
  end

  // Place a sum magnitude as dividend with the mean's fraction bits
  logic [63:0]  phase_magnitude;
  logic [63:0]  freq_magnitude;
  logic [111:0] phase_numerator;
  logic [111:0] freq_numerator;

  always_comb begin
    phase_magnitude = phase_sum_q[63] ? 64'(-phase_sum_q) : 64'(phase_sum_q);
    freq_magnitude = freq_sum_q[63] ? 64'(-freq_sum_q) : 64'(freq_sum_q);
    phase_numerator = {48'd0, phase_magnitude} << 16;
    freq_numerator = {48'd0, freq_magnitude} << (16 - FREQ_FRAC);
  end

  // Share one 24x24 multiplier
  logic signed [23:0] mul_a;
  logic [23:0]        mul_b;
  logic signed [48:0] product;
  logic signed [63:0] product_wide;
  logic signed [63:0] addend;

  always_comb begin
    mul_a = '0;
    mul_b = '0;
    case (state_q)
      ACCUMULATE: begin
        mul_b = sel_weight;
        case (part_q)
          2'd0: mul_a = {8'd0, sel_phase_diff[15:0]};
          2'd1: mul_a = {{8{sel_phase_diff[31]}}, sel_phase_diff[31:16]};
          2'd2: mul_a = {8'd0, sel_freq[15:0]};
          default: mul_a = {{8{sel_freq[31]}}, sel_freq[31:16]};
        endcase
      end
      PROPORTIONAL: begin
        mul_a = error_q;
        mul_b = kp_q;
      end
      INTEGRAL: begin
        mul_a = error_q;
        mul_b = ki_q;
      end
      default: begin
        mul_a = '0;
        mul_b = '0;
      end
    endcase
    product = mul_a * $signed({1'b0, mul_b});
    product_wide = 64'(product);
    addend = part_q[0] ? (product_wide <<< 16) : product_wide;
  end

  // Servo error, integral and target
  logic [47:0]        error_full;
  logic signed [39:0] error_scaled;
  logic signed [64:0] integral_sum;
  logic signed [63:0] correction;
  logic signed [63:0] target_sum;

  always_comb begin
    error_full = timescale_phase_q - steer_snapshot_q[63:16];
    error_scaled = 40'($signed(error_full) >>> 8);
    integral_sum = 65'(integral_q) + 65'(product);
    correction = (64'(timescale_freq_q) <<< 7) + 64'(proportional_q) + (integral_q >>> 16);
    target_sum = $signed({16'd0, nominal_q}) + correction;
  end

  // Run the epoch's computation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= '0;
      previous_phase_q <= '0;
      freq_q <= '0;
      var_q <= '0;
      valid_q <= '0;
      previous_valid_q <= '0;
      jump_q <= '0;
      seeded_q <= '0;
      previous_seeded_q <= '0;
      weight_factor_q <= '0;
      kp_q <= '0;
      ki_q <= '0;
      nominal_q <= FTW_RESET;
      state_q <= IDLE;
      channel_q <= '0;
      part_q <= '0;
      count_q <= '0;
      usable_q <= '0;
      any_jump_q <= 1'b0;
      exponent_q <= '0;
      smallest_q <= '0;
      channel_weight_q <= '0;
      weight_sum_q <= '0;
      phase_sum_q <= '0;
      freq_sum_q <= '0;
      negative_q <= 1'b0;
      mean_phase_q <= '0;
      mean_freq_q <= '0;
      remainder_q <= '0;
      dividend_q <= '0;
      divisor_q <= '0;
      quotient_q <= '0;
      timescale_phase_q <= '0;
      timescale_freq_q <= '0;
      error_q <= '0;
      proportional_q <= '0;
      integral_q <= '0;
      saturated_q <= 1'b0;
      result_word_q <= FTW_RESET;
      result_flags_q <= '0;
      result_ready_q <= 1'b0;
    end else if (handoff) begin
      previous_phase_q <= phase_q;
      previous_valid_q <= valid_q;
      previous_seeded_q <= seeded_q;
      phase_q <= kf_phase;
      freq_q <= kf_freq;
      var_q <= kf_var;
      valid_q <= kf_valid;
      jump_q <= kf_jump;
      seeded_q <= kf_seeded;
      result_ready_q <= 1'b0;
      state_q <= CONFIG;
    end else begin
      case (state_q)
        // Latch the configuration after the commit at the epoch start
        CONFIG: begin
          for (int c = 0; c < CHANNELS; c++) begin
            weight_factor_q[c] <= weight[32*c +: 16];
          end
          kp_q <= servo_kp[23:0];
          ki_q <= servo_ki[23:0];
          nominal_q <= dds_nominal;
          usable_q <= usable_next;
          any_jump_q <= any_jump_next;
          smallest_q <= 5'd31;
          channel_q <= '0;
          weight_sum_q <= '0;
          phase_sum_q <= '0;
          freq_sum_q <= '0;
          state_q <= SCAN;
        end

        SCAN: begin
          exponent_q[channel_q] <= sel_exponent;
          if (sel_usable && (sel_exponent < smallest_q)) begin
            smallest_q <= sel_exponent;
          end
          if (channel_q == 3'(LAST)) begin
            channel_q <= '0;
            state_q <= WEIGHT_LOAD;
          end else begin
            channel_q <= channel_q + 3'd1;
          end
        end

        // Weight = factor * 2^23 / mantissa, 24 quotient bits, then the exponent shift
        WEIGHT_LOAD: begin
          remainder_q <= {13'd0, sel_weight_factor[15:1]};
          dividend_q <= {sel_weight_factor[0], 47'd0};
          divisor_q <= {11'd0, sel_mantissa};
          quotient_q <= '0;
          count_q <= 4'(24 / STEP_BITS - 1);
          state_q <= WEIGHT_DIVIDE;
        end

        WEIGHT_DIVIDE: begin
          remainder_q <= remainder_next;
          dividend_q <= dividend_next;
          quotient_q <= quotient_next;
          count_q <= count_q - 4'd1;
          if (count_q == 4'd0) begin
            channel_weight_q[channel_q] <= sel_usable ? (quotient_next[23:0] >> sel_shift) : 24'd0;
            weight_sum_q <= weight_sum_q + (sel_usable ? 27'(quotient_next[23:0] >> sel_shift) : 27'd0);
            if (channel_q == 3'(LAST)) begin
              channel_q <= '0;
              part_q <= '0;
              state_q <= ACCUMULATE;
            end else begin
              channel_q <= channel_q + 3'd1;
              state_q <= WEIGHT_LOAD;
            end
          end
        end

        // Weighted sums of phase changes and frequencies
        ACCUMULATE: begin
          if (part_q[1]) begin
            freq_sum_q <= freq_sum_q + addend;
          end else begin
            phase_sum_q <= phase_sum_q + addend;
          end
          part_q <= part_q + 2'd1;
          if (part_q == 2'd3) begin
            if (channel_q == 3'(LAST)) begin
              channel_q <= '0;
              state_q <= PHASE_LOAD;
            end else begin
              channel_q <= channel_q + 3'd1;
            end
          end
        end

        // Means, 48 quotient bits each
        PHASE_LOAD: begin
          remainder_q <= phase_numerator[75:48];
          dividend_q <= phase_numerator[47:0];
          divisor_q <= weight_sum_q;
          quotient_q <= '0;
          negative_q <= phase_sum_q[63];
          count_q <= 4'(48 / STEP_BITS - 1);
          state_q <= PHASE_DIVIDE;
        end

        PHASE_DIVIDE: begin
          remainder_q <= remainder_next;
          dividend_q <= dividend_next;
          quotient_q <= quotient_next;
          count_q <= count_q - 4'd1;
          if (count_q == 4'd0) begin
            mean_phase_q <= negative_q ? -$signed(quotient_next) : $signed(quotient_next);
            state_q <= FREQ_LOAD;
          end
        end

        FREQ_LOAD: begin
          remainder_q <= freq_numerator[75:48];
          dividend_q <= freq_numerator[47:0];
          divisor_q <= weight_sum_q;
          quotient_q <= '0;
          negative_q <= freq_sum_q[63];
          count_q <= 4'(48 / STEP_BITS - 1);
          state_q <= FREQ_DIVIDE;
        end

        FREQ_DIVIDE: begin
          remainder_q <= remainder_next;
          dividend_q <= dividend_next;
          quotient_q <= quotient_next;
          count_q <= count_q - 4'd1;
          if (count_q == 4'd0) begin
            mean_freq_q <= negative_q ? -$signed(quotient_next) : $signed(quotient_next);
            state_q <= TIMESCALE;
          end
        end

        // Advance by the mean change, or by the own frequency with no usable channel
        TIMESCALE: begin
          if (|usable_q) begin
            timescale_phase_q <= timescale_phase_q + mean_phase_q;
            timescale_freq_q <= mean_freq_q;
          end else begin
            timescale_phase_q <= timescale_phase_q + timescale_freq_q;
          end
          state_q <= ERROR;
        end

        ERROR: begin
          if (error_scaled > 40'sd8388607) begin
            error_q <= 24'sh7F_FFFF;
            saturated_q <= 1'b1;
          end else if (error_scaled < -40'sd8388608) begin
            error_q <= 24'sh80_0000;
            saturated_q <= 1'b1;
          end else begin
            error_q <= error_scaled[23:0];
            saturated_q <= 1'b0;
          end
          state_q <= PROPORTIONAL;
        end

        PROPORTIONAL: begin
          proportional_q <= 41'(product >>> 8);
          state_q <= INTEGRAL;
        end

        INTEGRAL: begin
          if (integral_sum[64] != integral_sum[63]) begin
            integral_q <= integral_sum[64] ? {1'b1, 63'd0} : {1'b0, {63{1'b1}}};
            saturated_q <= 1'b1;
          end else begin
            integral_q <= integral_sum[63:0];
          end
          state_q <= TARGET;
        end

        TARGET: begin
          if (target_sum < 0) begin
            result_word_q <= '0;
            result_flags_q <= {1'b1, ~|usable_q, any_jump_q, 1'b1};
          end else if (target_sum > $signed({16'd0, {48{1'b1}}})) begin
            result_word_q <= '1;
            result_flags_q <= {1'b1, ~|usable_q, any_jump_q, 1'b1};
          end else begin
            result_word_q <= target_sum[47:0];
            result_flags_q <= {saturated_q, ~|usable_q, any_jump_q, 1'b1};
          end
          result_ready_q <= 1'b1;
          state_q <= IDLE;
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Accumulate the phase by which the DDS has been steered
  always_comb begin
    steer_diff = $signed({1'b0, dds_ftw_q}) - $signed({1'b0, nominal_q});
    steer_next = steer_phase_q + 64'(steer_diff);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steer_phase_q <= '0;
      steer_snapshot_q <= '0;
    end else begin
      steer_phase_q <= steer_next;
      if (handoff) begin
        steer_snapshot_q <= steer_next;
      end
    end
  end

  // Ramp step, truncated toward zero so that the ramp never overshoots
  always_comb begin
    ramp_delta = $signed({1'b0, result_word_q}) - $signed({1'b0, target_word_q});
    ramp_rounded = ramp_delta + (ramp_delta[48] ? 49'sd511 : 49'sd0);
    ramp_step = 40'(ramp_rounded >>> 9);
  end

  // Move dds_ftw to the target over the 512 cycles of the epoch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_q <= 9'd511;
      step_q <= '0;
      target_word_q <= FTW_RESET;
      target_flags_q <= '0;
      dds_valid_q <= 1'b0;
    end else if (handoff) begin
      slot_q <= '0;
      if (result_ready_q) begin
        step_q <= ramp_step;
        target_word_q <= result_word_q;
        target_flags_q <= result_flags_q;
        dds_valid_q <= 1'b1;
      end else begin
        step_q <= '0;
      end
    end else if (slot_q != 9'd511) begin
      slot_q <= slot_q + 9'd1;
    end
  end

  // Give dds_ftw_q a reset of its own, which changes only while dds_clk rests high, so that the DDS never captures a
  // word that has just changed. While only rst_n is low, slot_q stops the ramp and the word stays.
  always_ff @(posedge clk or negedge rst_ftw_n) begin
    if (!rst_ftw_n) begin
      dds_ftw_q <= FTW_RESET;
    end else if (handoff) begin
      if (result_ready_q) begin
        dds_ftw_q <= target_word_q + 48'(ramp_step);
      end
    end else if (slot_q < 9'd510) begin
      dds_ftw_q <= dds_ftw_q + 48'(step_q);
    end else if (slot_q == 9'd510) begin
      dds_ftw_q <= target_word_q;
    end
  end

  assign dds_ftw = dds_ftw_q;
  assign target_word = target_word_q;
  assign target_flags = target_flags_q;
  assign dds_valid = dds_valid_q;

endmodule
