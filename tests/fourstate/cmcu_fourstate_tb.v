// Four-state reset check
`timescale 1ns/1ps

module cmcu_fourstate_tb;

  localparam CHANNELS = 3;
  localparam EPOCH_NS = 2048 * 8.146;

  reg mclk = 1'b0;
  reg hclk = 1'b0;
  reg mrst_n = 1'b0;
  reg hresetn = 1'b0;
  reg [14*CHANNELS-1:0] adc_data = 0;
  reg adc_valid = 1'b0;
  reg [63:0] bb_in = 64'h0123_4567_89ab_cdef;
  reg hsel = 1'b0;
  reg [15:0] haddr = 16'h0;
  reg [1:0] htrans = 2'b00;
  reg hwrite = 1'b0;
  reg [2:0] hsize = 3'b010;
  reg [31:0] hwdata = 32'h0;
  reg hready = 1'b1;
  wire adc_clk;
  wire dds_clk;
  wire [7:0] scan_out;
  wire [63:0] bb_out;
  wire [47:0] dds_ftw;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  wire irq;
  reg checking = 1'b0;
  integer unknown = 0;
  integer samples = 0;
  integer phase = 0;

  cmcu dut (
    .mclk(mclk), .mrst_n(mrst_n), .adc_data(adc_data), .adc_valid(adc_valid), .adc_clk(adc_clk),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(8'h00), .scan_out(scan_out), .bb_in(bb_in), .bb_out(bb_out),
    .dds_ftw(dds_ftw), .dds_clk(dds_clk), .hclk(hclk), .hresetn(hresetn), .hsel(hsel), .haddr(haddr),
    .htrans(htrans), .hwrite(hwrite), .hsize(hsize), .hwdata(hwdata), .hready(hready), .hrdata(hrdata),
    .hreadyout(hreadyout), .hresp(hresp), .irq(irq)
  );

  always #4.073 mclk = ~mclk;
  always #10 hclk = ~hclk;

  // Drive a beat note on every channel from adc_clk
  always @(posedge adc_clk) begin
    phase <= phase + 1;
    adc_data <= {CHANNELS{14'(((phase * 37) % 4000) - 2000)}};
    adc_valid <= 1'b1;
  end

  // Check every control output at each mclk edge once the resets have acted
  always @(negedge mclk) begin
    if (checking) begin
      samples = samples + 1;
      if (^{adc_clk, dds_clk, scan_out, bb_out, dds_ftw, hrdata, hreadyout, hresp, irq} === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 10)
          $display("unknown output at %t: dds_ftw %h hrdata %h hreadyout %b hresp %b irq %b adc_clk %b dds_clk %b bb_out %h",
                   $realtime, dds_ftw, hrdata, hreadyout, hresp, irq, adc_clk, dds_clk, bb_out);
      end
    end
  end

  task ahb_write(input [15:0] address, input [31:0] data);
    begin
      @(posedge hclk) #1;
      hsel = 1'b1; haddr = address; htrans = 2'b10; hwrite = 1'b1;
      @(posedge hclk) #1;
      hsel = 1'b0; htrans = 2'b00; hwrite = 1'b0; hwdata = data;
      while (hreadyout !== 1'b1) @(posedge hclk) #1;
      @(posedge hclk) #1;
    end
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 10);
    $display("four-state run: resets low, memories and registers start unknown");
    if ($test$plusargs("no_reset")) begin
      $display("resets are never applied (bad-input self-test)");
      mrst_n = 1'bx;
      hresetn = 1'bx;
    end
    #200;
    if (!$test$plusargs("no_reset")) begin
      mrst_n = 1'b1;
      hresetn = 1'b1;
    end
    #200;
    checking = 1'b1;
    $display("checking outputs from %t", $realtime);

    // Enable every channel, then let three epochs run
    ahb_write(16'h0040, 32'h7);
    ahb_write(16'h000C, 32'h1);
    #(3 * EPOCH_NS);
    $display("%0d samples, %0d with an unknown output", samples, unknown);
    if (unknown == 0 && samples > 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL");
    $finish;
  end

endmodule
