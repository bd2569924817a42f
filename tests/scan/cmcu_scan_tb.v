// Scan flush testbench
`timescale 1ns/1ps

module cmcu_scan_tb;

  localparam CHANNELS = 3;
  localparam CHAINS = 8;
  localparam PERIOD = 40.0;
  localparam LEAD = 8;
  localparam START_BITS = 16;
  localparam TOGGLE_BITS = 32;
  localparam WALK_BITS = 32;
  localparam PATTERN_BITS = LEAD + START_BITS + TOGGLE_BITS + WALK_BITS;
  localparam FUNC_CYCLES = 8;

  reg mclk = 1'b0;
  reg hclk = 1'b0;
  reg mrst_n = 1'b0;
  reg hresetn = 1'b0;
  reg test_mode = 1'b1;
  reg scan_en = 1'b1;
  reg [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;
  wire adc_clk;
  wire dds_clk;
  wire [63:0] bb_out;
  wire [47:0] dds_ftw;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  wire irq;

  integer length [0:CHAINS-1];
  integer first_one [0:CHAINS-1];
  integer errors [0:CHAINS-1];
  integer given;
  integer longest;
  integer cycles;
  integer chain;
  integer cycle;
  integer failed;
  reg expected;
  reg held_low;

  cmcu dut (
    .mclk(mclk), .mrst_n(mrst_n), .adc_data({14*CHANNELS{1'b0}}), .adc_valid(1'b0), .adc_clk(adc_clk),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out), .bb_in(64'h0),
    .bb_out(bb_out), .dds_ftw(dds_ftw), .dds_clk(dds_clk), .hclk(hclk), .hresetn(hresetn), .hsel(1'b0),
    .haddr(16'h0), .htrans(2'b00), .hwrite(1'b0), .hsize(3'b010), .hwdata(32'h0), .hready(1'b1),
    .hrdata(hrdata), .hreadyout(hreadyout), .hresp(hresp), .irq(irq)
  );

  // Both scan clocks come from one tester clock
  always #(PERIOD / 2) begin
    mclk = ~mclk;
    hclk = ~hclk;
  end

  // Input bit of a chain at a shift cycle: zeros, a start word naming the chain, toggles and a walking one
  function stream_bit(input integer index, input integer position);
    reg [15:0] start;
    integer offset;
    begin
      start = 16'hA500 | (index << 4) | (15 - index);
      offset = position - LEAD;
      if (offset < 0) begin
        stream_bit = 1'b0;
      end else if (offset < START_BITS) begin
        stream_bit = start[START_BITS - 1 - offset];
      end else if (offset < START_BITS + TOGGLE_BITS) begin
        stream_bit = ((offset - START_BITS) >> 1) & 1;
      end else if (offset < START_BITS + TOGGLE_BITS + WALK_BITS) begin
        offset = offset - START_BITS - TOGGLE_BITS;
        stream_bit = (offset % 8) == ((offset / 8 + index) % 8);
      end else begin
        stream_bit = 1'b0;
      end
    end
  endfunction

  initial begin
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      given = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given) || given < 1) begin
        $display("SCAN FLUSH FAIL: no length given for chain %0d", chain);
        $finish;
      end
      length[chain] = given;
      first_one[chain] = -1;
      errors[chain] = 0;
      if (length[chain] > longest) longest = length[chain];
    end
    cycles = longest + PATTERN_BITS;

    // Reset every register through the bypassed synchronizers
    #(PERIOD * 2.25);
    mrst_n = 1'b1;
    hresetn = 1'b1;

    // Fill the chains with zeros by shifting, because some registers have no reset
    scan_in = 8'h00;
    $display("filling the chains with %0d shifts of zeros", longest);
    repeat (longest) #(PERIOD);
    $display("shifting %0d cycles through %0d chains, longest %0d flops", cycles, CHAINS, longest);

    // Sample and drive in the low phase of the clocks, a quarter period ahead of each shift edge
    for (cycle = 0; cycle <= cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        expected = cycle < length[chain] ? 1'b0 : stream_bit(chain, cycle - length[chain]);
        if (scan_out[chain] === 1'b1 && first_one[chain] < 0) first_one[chain] = cycle;
        if (scan_out[chain] !== expected) begin
          if (errors[chain] < 4) begin
            $display("chain %0d: bit %b after %0d shifts, expected %b", chain, scan_out[chain], cycle, expected);
          end
          errors[chain] = errors[chain] + 1;
        end
        scan_in[chain] = stream_bit(chain, cycle);
      end
      if (cycle % 500 == 0) $display("%0d shifts done", cycle);
      #(PERIOD);
    end

    // Report each chain, measured by the arrival of its start word
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %0d: %0d flops expected, start word after %0d shifts, %0d of %0d bits wrong", chain,
               length[chain], first_one[chain] - LEAD, errors[chain], cycles + 1);
      if (errors[chain] != 0 || first_one[chain] - LEAD != length[chain]) failed = failed + 1;
    end

    // Leave test mode: scan_out must then be low whatever the chains hold
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'hFF;
    held_low = 1'b1;
    for (cycle = 0; cycle < FUNC_CYCLES; cycle = cycle + 1) begin
      #(PERIOD);
      if (scan_out !== 8'h00) begin
        $display("scan_out %b in functional mode, expected all low", scan_out);
        held_low = 1'b0;
      end
    end
    if (held_low) begin
      $display("scan_out held low for %0d cycles in functional mode", FUNC_CYCLES);
    end else begin
      failed = failed + 1;
    end

    if (failed) $display("SCAN FLUSH FAIL: %0d of %0d checks failed", failed, CHAINS + 1);
    else $display("SCAN FLUSH PASS");
    $finish;
  end

endmodule
