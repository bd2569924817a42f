// Steering log writer and readback

module cmcu_steer_log #(
  parameter logic [10:0] WRITE_COUNT = 11'd1024
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [10:0] epoch_count,
  input  logic [31:0] epoch_number,
  input  logic [47:0] target_word,
  input  logic [3:0]  target_flags,
  input  logic        ahb_req,
  input  logic [9:0]  ahb_addr,
  output logic        ahb_ack,
  output logic [31:0] ahb_rdata,
  output logic [8:0]  log_ptr
);

  logic        mem_cs_q;
  logic        mem_we_q;
  logic [8:0]  mem_addr_q;
  logic [63:0] mem_wdata_q;
  logic [63:0] mem_rdata;
  logic [8:0]  log_ptr_q;
  logic        pending_q;
  logic [2:0]  read_pipe_q;
  logic        high_word_q;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        write_slot;
  logic        request;

  assign write_slot = (epoch_count == WRITE_COUNT);
  assign request = ahb_req | pending_q;

  // Write one entry per epoch, otherwise serve a window read
  // target_word and target_flags change only at the mclk_d4 edge of the epoch boundary,
  // so they are stable at WRITE_COUNT and are sampled without a synchronizer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_cs_q <= 1'b0;
      mem_we_q <= 1'b0;
      mem_addr_q <= '0;
      mem_wdata_q <= '0;
      log_ptr_q <= '0;
      pending_q <= 1'b0;
      high_word_q <= 1'b0;
    end else if (write_slot) begin
      mem_cs_q <= 1'b1;
      mem_we_q <= 1'b1;
      mem_addr_q <= log_ptr_q;
      mem_wdata_q <= {target_word, epoch_number[11:0], target_flags};
      log_ptr_q <= log_ptr_q + 9'd1;
      pending_q <= request;
    end else if (request) begin
      mem_cs_q <= 1'b1;
      mem_we_q <= 1'b0;
      mem_addr_q <= ahb_addr[9:1];
      high_word_q <= ahb_addr[0];
      pending_q <= 1'b0;
    end else begin
      mem_cs_q <= 1'b0;
      mem_we_q <= 1'b0;
    end
  end

  cmcu_sram_sp512x64 u_log (
    .clk   (clk),
    .rst_n (rst_n),
    .cs    (mem_cs_q),
    .we    (mem_we_q),
    .addr  (mem_addr_q),
    .wdata (mem_wdata_q),
    .rdata (mem_rdata)
  );

  // Track the read through the macro and its output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe_q <= '0;
      ack_q <= 1'b0;
      rdata_q <= '0;
    end else begin
      read_pipe_q <= {read_pipe_q[1:0], ~write_slot & request};
      ack_q <= read_pipe_q[2];
      if (read_pipe_q[2]) begin
        rdata_q <= high_word_q ? mem_rdata[63:32] : mem_rdata[31:0];
      end
    end
  end

  assign ahb_ack = ack_q;
  assign ahb_rdata = rdata_q;
  assign log_ptr = log_ptr_q;

endmodule
