// Phase history

module cmcu_history #(
  parameter int CHANNELS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hist_we,
  input  logic [2:0]  hist_channel,
  input  logic [31:0] hist_word,
  input  logic [10:0] epoch_count,
  input  logic        ahb_req,
  input  logic [11:0] ahb_addr,
  output logic        ahb_ack,
  output logic [31:0] ahb_rdata,
  output logic [8:0]  hist_ptr
);

  // The last history write of an epoch ends near count 140 with five channels
  localparam logic [10:0] ADVANCE_COUNT = 11'd1024;

  logic        pending_q;
  logic        read_issue;
  logic        read_1_q;
  logic        ack_q;
  logic [2:0]  read_channel_q;
  logic [8:0]  hist_ptr_q;
  logic [CHANNELS-1:0] select;
  logic [8:0]  address;
  logic [32*CHANNELS-1:0] rdata;
  logic [31:0] selected_rdata;

  // Advance the shared index once per epoch, after every channel has written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_ptr_q <= '0;
    end else if (epoch_count == ADVANCE_COUNT) begin
      hist_ptr_q <= hist_ptr_q + 9'd1;
    end
  end

  assign hist_ptr = hist_ptr_q;

  // Serve a read in the first cycle without a write
  assign read_issue = (ahb_req | pending_q) & ~hist_we;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      read_1_q <= 1'b0;
      ack_q <= 1'b0;
      read_channel_q <= '0;
    end else begin
      pending_q <= (ahb_req | pending_q) & hist_we;
      read_1_q <= read_issue;
      ack_q <= read_1_q;
      if (read_issue) begin
        read_channel_q <= ahb_addr[11:9];
      end
    end
  end

  // One macro per channel, sharing address and data
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      select[c] = (hist_we && hist_channel == 3'(c)) || (read_issue && ahb_addr[11:9] == 3'(c));
    end
  end

  assign address = hist_we ? hist_ptr_q : ahb_addr[8:0];

  cmcu_sram_sp512x32 u_hist [CHANNELS-1:0] (
    .clk   (clk),
    .rst_n (rst_n),
    .cs    (select),
    .we    (hist_we),
    .addr  (address),
    .wdata (hist_word),
    .rdata (rdata)
  );

  // Return the data two cycles after the read
  always_comb begin
    selected_rdata = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (read_channel_q == 3'(c)) begin
        selected_rdata = rdata[32*c +: 32];
      end
    end
  end

  assign ahb_ack = ack_q;
  assign ahb_rdata = selected_rdata;

  write_outside_advance : assert property (@(posedge clk) disable iff (!rst_n)
    !(hist_we && epoch_count == ADVANCE_COUNT));

endmodule
