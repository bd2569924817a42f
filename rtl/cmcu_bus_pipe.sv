// Baseband bus pipeline

module cmcu_bus_pipe (
  input  logic        mclk,
  input  logic        rst_m_n,
  input  logic [63:0] bb_in,
  output logic [63:0] bb_out
);

  logic [63:0] stage1_q;
  logic [63:0] stage2_q;

  // West stage, next to bb_in
  always_ff @(posedge mclk or negedge rst_m_n) begin : u_stage1
    if (!rst_m_n) begin
      stage1_q <= '0;
    end else begin
      stage1_q <= bb_in;
    end
  end

  // East stage, next to bb_out
  always_ff @(posedge mclk or negedge rst_m_n) begin : u_stage2
    if (!rst_m_n) begin
      stage2_q <= '0;
    end else begin
      stage2_q <= stage1_q;
    end
  end

  assign bb_out = stage2_q;

endmodule
