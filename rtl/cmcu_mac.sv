// Kalman multiply-accumulate pipeline

module cmcu_mac (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  input  logic [23:0] operand_a,
  input  logic [23:0] operand_b,
  input  logic [31:0] addend,
  input  logic [2:0]  addend_shift,
  input  logic        addend_negate,
  input  logic        addend_clamp,
  input  logic [1:0]  product_shift,
  input  logic        product_negate,
  input  logic        load,
  input  logic        round,
  input  logic [5:0]  result_shift,
  input  logic [2:0]  saturation,
  output logic [31:0] result,
  output logic        positive
);

  localparam logic [2:0] SAT32 = 3'd0;
  localparam logic [2:0] NONNEG = 3'd1;
  localparam logic [2:0] SAT24 = 3'd2;
  localparam logic [2:0] WRAP = 3'd3;

  // Highest addend of a normalizing operation, 2^31 - 2^9 - 1
  localparam logic [31:0] ADDEND_LIMIT = 32'h7FFF_FDFF;

  // Multiplier stage 1: four 24x6 partial products
  logic signed [30:0] partial [4];

  assign partial[0] = $signed(operand_a) * $signed({1'b0, operand_b[5:0]});
  assign partial[1] = $signed(operand_a) * $signed({1'b0, operand_b[11:6]});
  assign partial[2] = $signed(operand_a) * $signed({1'b0, operand_b[17:12]});
  assign partial[3] = 31'($signed(operand_a) * $signed(operand_b[23:18]));

  logic signed [30:0] partial_q [4];
  logic [31:0]        addend_m1_q;
  logic [2:0]         addend_shift_m1_q;
  logic               addend_negate_m1_q;
  logic               addend_clamp_m1_q;
  logic [1:0]         product_shift_m1_q;
  logic               product_negate_m1_q;
  logic               load_m1_q;
  logic               round_m1_q;
  logic [5:0]         shift_m1_q;
  logic [2:0]         saturation_m1_q;
  logic               valid_m1_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        partial_q[k] <= '0;
      end
      addend_m1_q <= '0;
      addend_shift_m1_q <= '0;
      addend_negate_m1_q <= 1'b0;
      addend_clamp_m1_q <= 1'b0;
      product_shift_m1_q <= '0;
      product_negate_m1_q <= 1'b0;
      load_m1_q <= 1'b0;
      round_m1_q <= 1'b0;
      shift_m1_q <= '0;
      saturation_m1_q <= '0;
      valid_m1_q <= 1'b0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        partial_q[k] <= partial[k];
      end
      addend_m1_q <= addend;
      addend_shift_m1_q <= addend_shift;
      addend_negate_m1_q <= addend_negate;
      addend_clamp_m1_q <= addend_clamp;
      product_shift_m1_q <= product_shift;
      product_negate_m1_q <= product_negate;
      load_m1_q <= load;
      round_m1_q <= round;
      shift_m1_q <= result_shift;
      saturation_m1_q <= saturation;
      valid_m1_q <= valid;
    end
  end

  // Multiplier stage 2: sum the partial products, align both terms
  logic signed [47:0] product;
  logic signed [47:0] product_aligned;
  logic signed [47:0] addend_wide;
  logic signed [47:0] addend_aligned;

  assign product = 48'(partial_q[0]) + (48'(partial_q[1]) <<< 6) + (48'(partial_q[2]) <<< 12) + (48'(partial_q[3]) <<< 18);

  always_comb begin
    case (product_shift_m1_q)
      2'd1: product_aligned = product >>> 6;
      2'd2: product_aligned = product >>> 14;
      default: product_aligned = product;
    endcase
  end

  // Hold the addend of a normalizing operation at ADDEND_LIMIT, so that (addend << 16) plus the largest rounding
  // constant 2^25 stays below 2^47. The compare sees only bits 31 to 9 and lies beside the partial product sum.
  logic        addend_high;
  logic [31:0] addend_limited;

  assign addend_high = !addend_m1_q[31] && (&addend_m1_q[30:9]);
  assign addend_limited = (addend_clamp_m1_q && addend_high) ? ADDEND_LIMIT : addend_m1_q;
  assign addend_wide = 48'($signed(addend_limited));

  always_comb begin
    case (addend_shift_m1_q)
      3'd1: addend_aligned = addend_wide <<< 1;
      3'd2: addend_aligned = addend_wide <<< 2;
      3'd3: addend_aligned = addend_wide <<< 8;
      3'd4: addend_aligned = addend_wide <<< 16;
      default: addend_aligned = addend_wide;
    endcase
  end

  // Negate by inverting here and adding one as the carry-in of the next stage.
  // The microprogram never negates both terms of one operation, so one carry-in is enough.
  logic [47:0] product_q;
  logic [47:0] addend_q;
  logic        carry_q;
  logic        load_m2_q;
  logic        round_m2_q;
  logic [5:0]  shift_m2_q;
  logic [2:0]  saturation_m2_q;
  logic        valid_m2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_q <= '0;
      addend_q <= '0;
      carry_q <= 1'b0;
      load_m2_q <= 1'b0;
      round_m2_q <= 1'b0;
      shift_m2_q <= '0;
      saturation_m2_q <= '0;
      valid_m2_q <= 1'b0;
    end else begin
      product_q <= product_negate_m1_q ? ~product_aligned : product_aligned;
      addend_q <= addend_negate_m1_q ? ~addend_aligned : addend_aligned;
      carry_q <= product_negate_m1_q | addend_negate_m1_q;
      load_m2_q <= load_m1_q;
      round_m2_q <= round_m1_q;
      shift_m2_q <= shift_m1_q;
      saturation_m2_q <= saturation_m1_q;
      valid_m2_q <= valid_m1_q;
    end
  end

  // Carry-propagate stage: product plus addend, rounding constant
  logic [47:0] sum;
  logic [47:0] bias;

  assign sum = product_q + addend_q + 48'(carry_q);

  // Put the rounding constant where the accumulator would be, so the loop stays one add
  always_comb begin
    bias = '0;
    if (load_m2_q && round_m2_q && shift_m2_q != 6'd0) begin
      bias[shift_m2_q - 6'd1] = 1'b1;
    end
  end

  logic [47:0] sum_q;
  logic [47:0] bias_q;
  logic        load_m3_q;
  logic [5:0]  shift_m3_q;
  logic [2:0]  saturation_m3_q;
  logic        valid_m3_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_q <= '0;
      bias_q <= '0;
      load_m3_q <= 1'b0;
      shift_m3_q <= '0;
      saturation_m3_q <= '0;
      valid_m3_q <= 1'b0;
    end else begin
      sum_q <= sum;
      bias_q <= bias;
      load_m3_q <= load_m2_q;
      shift_m3_q <= shift_m2_q;
      saturation_m3_q <= saturation_m2_q;
      valid_m3_q <= valid_m2_q;
    end
  end

  // Accumulate with the feedback select
  logic [47:0] accumulator_q;
  logic [5:0]  shift_q;
  logic [2:0]  saturation_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_q <= '0;
      shift_q <= '0;
      saturation_q <= '0;
    end else if (valid_m3_q) begin
      accumulator_q <= sum_q + (load_m3_q ? bias_q : accumulator_q);
      shift_q <= shift_m3_q;
      saturation_q <= saturation_m3_q;
    end
  end

  // Shift and saturate the result
  logic signed [47:0] shifted;
  logic               fits32;
  logic               fits24;
  logic               fits31;

  assign shifted = $signed(accumulator_q) >>> shift_q;
  assign fits32 = (shifted[47:31] == {17{shifted[47]}});
  assign fits24 = (shifted[47:23] == {25{shifted[47]}});
  assign fits31 = (shifted[46:31] == 16'd0);

  always_comb begin
    case (saturation_q)
      SAT32: begin
        if (fits32) begin
          result = shifted[31:0];
        end else begin
          result = shifted[47] ? 32'h8000_0000 : 32'h7FFF_FFFF;
        end
      end
      NONNEG: begin
        if (shifted[47]) begin
          result = 32'd0;
        end else if (fits31) begin
          result = shifted[31:0];
        end else begin
          result = 32'h7FFF_FFFF;
        end
      end
      SAT24: begin
        if (fits24) begin
          result = {{8{shifted[23]}}, shifted[23:0]};
        end else begin
          result = shifted[47] ? 32'hFF80_0000 : 32'h007F_FFFF;
        end
      end
      WRAP: result = shifted[31:0];
      default: result = {16'd0, accumulator_q[15:0]};
    endcase
  end

  assign positive = !accumulator_q[47] && (accumulator_q != 48'd0);

endmodule
