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

  // Multiplier stage 1: four 24x6 partial products, each left in carry-save form (a sum and a carry vector), so
  // that no carry-propagate adder follows the SRAM read and the operand multiplexer in this cycle.
  //
  // With a' = a + 2^23 (operand_a with its top bit inverted, 0 to 2^24 - 1), row j of a chunk is
  // a * b_j = U_j - 2^23, where U_j = b_j ? a' : 2^23 is unsigned, and an unsigned chunk (bits b_0 to b_5) is
  // sum_j 2^j U_j - 2^23 * 63. The top chunk is signed: its row 5 weighs -2^5, and -U_5 = ~U_5 + 1 - 2^24 in 24
  // bits, so that row enters as ~U_5 and the rest as a constant. Every row is unsigned, the sum of a chunk's six rows
  // is below 2^30, and three levels of 3:2 compressors give two 30-bit vectors whose sum equals it exactly. Stage 2
  // adds the eight vectors and the constants of all four chunks, modulo 2^48.
  localparam int ROW_BITS = 24;
  localparam int CHUNK_BITS = 30;

  logic [ROW_BITS-1:0]   a_offset;
  logic [CHUNK_BITS-1:0] chunk_sum [4];
  logic [CHUNK_BITS-1:0] chunk_carry [4];

  assign a_offset = {~operand_a[23], operand_a[22:0]};

  function automatic logic [2*CHUNK_BITS-1:0] compress3(input logic [CHUNK_BITS-1:0] x, input logic [CHUNK_BITS-1:0] y,
                                                         input logic [CHUNK_BITS-1:0] z);
    logic [CHUNK_BITS-1:0] s;
    logic [CHUNK_BITS-1:0] c;
    s = x ^ y ^ z;
    c = CHUNK_BITS'({(x & y) | (x & z) | (y & z), 1'b0});
    return {s, c};
  endfunction

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [CHUNK_BITS-1:0] row [6];
      logic [CHUNK_BITS-1:0] s1, c1, s2, c2, s3, c3;
      for (int j = 0; j < 6; j++) begin
        logic [ROW_BITS-1:0] u;
        u = operand_b[6*k+j] ? a_offset : ROW_BITS'(24'h80_0000);
        if (k == 3 && j == 5) begin
          u = ~u;
        end
        row[j] = CHUNK_BITS'(u) << j;
      end
      {s1, c1} = compress3(row[0], row[1], row[2]);
      {s2, c2} = compress3(row[3], row[4], row[5]);
      {s3, c3} = compress3(s1, c1, s2);
      {chunk_sum[k], chunk_carry[k]} = compress3(s3, c3, c2);
    end
  end

  logic [CHUNK_BITS-1:0] chunk_sum_q [4];
  logic [CHUNK_BITS-1:0] chunk_carry_q [4];

  // Reset values: each chunk's row sum with both operands zero, so that stage 2 gives a zero product after reset
  localparam logic [CHUNK_BITS-1:0] ZERO_CHUNK = CHUNK_BITS'(63 * 2 ** 23);
  localparam logic [CHUNK_BITS-1:0] ZERO_TOP_CHUNK = CHUNK_BITS'(63 * 2 ** 23 - 32);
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
        chunk_sum_q[k] <= (k == 3) ? ZERO_TOP_CHUNK : ZERO_CHUNK;
        chunk_carry_q[k] <= '0;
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
        chunk_sum_q[k] <= chunk_sum[k];
        chunk_carry_q[k] <= chunk_carry[k];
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

  // The constants of stage 1: -2^23 * 63 for each of chunks 0 to 2 at its weight 2^(6k), and for chunk 3
  // -2^23 * 31 for rows 0 to 4 plus 2^5 * (1 - 2^24 + 2^23) for row 5, at 2^18. Modulo 2^48.
  localparam logic [47:0] CHUNK_CONSTANT = 48'(-(64'sd8388608 * 63) * (64'sd1 + 64'sd64 + 64'sd4096)
                                               + (-(64'sd8388608 * 31) + 64'sd32 * (64'sd1 - 64'sd8388608)) * 64'sd262144);

  assign product = 48'(chunk_sum_q[0]) + 48'(chunk_carry_q[0])
                 + (48'(chunk_sum_q[1]) << 6) + (48'(chunk_carry_q[1]) << 6)
                 + (48'(chunk_sum_q[2]) << 12) + (48'(chunk_carry_q[2]) << 12)
                 + (48'(chunk_sum_q[3]) << 18) + (48'(chunk_carry_q[3]) << 18)
                 + CHUNK_CONSTANT;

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
