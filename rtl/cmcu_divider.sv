// Reciprocal of the innovation variance

module cmcu_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] divisor,
  output logic        busy,
  output logic [23:0] reciprocal,
  output logic [4:0]  normalize_shift
);

  localparam logic [23:0] RECIP_MAX = 24'h7F_FFFF;
  localparam logic [4:0]  SHIFT_MAX = 5'd25;

  typedef enum logic [1:0] {
    IDLE,
    NORMALIZE,
    ITERATE
  } state_t;

  state_t      state_q;
  logic [31:0] operand_q;
  logic [31:0] remainder_q;
  logic [23:0] quotient_q;
  logic [4:0]  count_q;

  // Count leading zeros of the captured divisor
  logic [4:0] leading_zeros;

  always_comb begin
    leading_zeros = 5'd31;
    for (int i = 0; i < 32; i++) begin
      if (operand_q[i]) begin
        leading_zeros = 5'(31 - i);
      end
    end
  end

  // One quotient bit per cycle
  logic [32:0] remainder_doubled;
  logic [32:0] difference;
  logic        subtract;

  assign remainder_doubled = {remainder_q, 1'b0};
  assign difference = remainder_doubled - {1'b0, operand_q};
  assign subtract = !difference[32];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      operand_q <= '0;
      remainder_q <= '0;
      quotient_q <= '0;
      count_q <= '0;
      reciprocal <= '0;
      normalize_shift <= '0;
    end else if (start) begin
      state_q <= NORMALIZE;
      operand_q <= divisor;
    end else begin
      case (state_q)
        NORMALIZE: begin
          // Divisors below 64 would need a shift past 25: give the largest reciprocal
          if (operand_q < 32'd64) begin
            reciprocal <= RECIP_MAX;
            normalize_shift <= SHIFT_MAX;
            state_q <= IDLE;
          end else begin
            operand_q <= operand_q << leading_zeros;
            normalize_shift <= leading_zeros;
            remainder_q <= 32'h4000_0000;
            quotient_q <= '0;
            count_q <= 5'd24;
            state_q <= ITERATE;
          end
        end
        ITERATE: begin
          remainder_q <= subtract ? difference[31:0] : remainder_doubled[31:0];
          quotient_q <= {quotient_q[22:0], subtract};
          count_q <= count_q - 5'd1;
          if (count_q == 5'd1) begin
            state_q <= IDLE;
            if (quotient_q[23:22] != 2'b00) begin
              reciprocal <= RECIP_MAX;
            end else begin
              reciprocal <= {quotient_q[22:0], subtract};
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign busy = (state_q != IDLE);

endmodule
