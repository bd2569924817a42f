// Two-port SRAM 256x32

module cmcu_sram_dp256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        a_cs,
  input  logic [7:0]  a_addr,
  output logic [31:0] a_rdata,
  input  logic        b_cs,
  input  logic        b_we,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_wdata,
  output logic [31:0] b_rdata
);

  logic [31:0] macro_a_dout;
  logic [31:0] macro_b_dout;
  logic        a_read_q;
  logic        b_read_q;
  logic [31:0] a_dout_q;
  logic [31:0] b_dout_q;

  // Use port A for reads only, tie BIST inactive, delay select 1, full byte mask
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_cs),
    .A_WEN       (1'b0),
    .A_REN       (a_cs),
    .A_ADDR      (a_addr),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (b_cs),
    .B_WEN       (b_cs & b_we),
    .B_REN       (b_cs & ~b_we),
    .B_ADDR      (b_addr),
    .B_DIN       (b_wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // Mark reads taken by the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_read_q <= 1'b0;
      b_read_q <= 1'b0;
    end else begin
      a_read_q <= a_cs;
      b_read_q <= b_cs & ~b_we;
    end
  end

  // Capture each port at the pin edge, hold until its next read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_dout_q <= '0;
    end else if (a_read_q) begin
      a_dout_q <= macro_a_dout;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_dout_q <= '0;
    end else if (b_read_q) begin
      b_dout_q <= macro_b_dout;
    end
  end

  assign a_rdata = a_dout_q;
  assign b_rdata = b_dout_q;

endmodule
