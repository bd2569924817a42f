// CMCU top-level testbench

`timescale 1ns/1ps

module cmcu_tb;

  localparam int CHANNELS = 3;
  localparam int EPOCH = 2048;

  // register map
  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_CONFIG = 16'h0004;
  localparam logic [15:0] A_STATUS = 16'h0008;
  localparam logic [15:0] A_COMMIT = 16'h000C;
  localparam logic [15:0] A_IRQ_STATUS = 16'h0010;
  localparam logic [15:0] A_IRQ_ENABLE = 16'h0014;
  localparam logic [15:0] A_TEST = 16'h0018;
  localparam logic [15:0] A_EPOCH = 16'h001C;
  localparam logic [15:0] A_HIST_PTR = 16'h0020;
  localparam logic [15:0] A_LOG_PTR = 16'h0024;
  localparam logic [15:0] A_UPDATE_CYCLES = 16'h0028;
  localparam logic [15:0] A_CHANNEL_STATUS = 16'h002C;
  localparam logic [15:0] A_CTRL = 16'h0040;
  localparam logic [15:0] A_NCO_FTW = 16'h0044;
  localparam logic [15:0] A_SERVO_KP = 16'h0048;
  localparam logic [15:0] A_SERVO_KI = 16'h004C;
  localparam logic [15:0] A_DDS_NOMINAL_LO = 16'h0050;
  localparam logic [15:0] A_DDS_NOMINAL_HI = 16'h0054;
  localparam logic [15:0] A_WEIGHT = 16'h0060;
  localparam logic [15:0] A_PHASE_OFFSET = 16'h0080;
  localparam logic [15:0] A_KPARAM = 16'h0100;
  localparam logic [15:0] A_KRAM_A = 16'h1000;
  localparam logic [15:0] A_KRAM_B = 16'h1400;
  localparam logic [15:0] A_LOG = 16'h2000;
  localparam logic [15:0] A_HIST = 16'h4000;

  localparam logic [31:0] ID_VALUE = 32'h434D4355;
  localparam logic [31:0] CONFIG_VALUE = {16'h0000, 8'd1, 8'(CHANNELS)};

  localparam int STATUS_COMMIT_PENDING = 0;
  localparam int STATUS_MCLK_IN_RESET = 1;
  localparam int STATUS_KRAM_READY = 2;
  localparam int STATUS_DDS_VALID = 3;
  localparam int IRQ_STUCK_D2 = 8;
  localparam int IRQ_STUCK_D4 = 9;

  // reset lengths and latencies of the control section
  localparam real MRST_MIN_NS = 65.2;
  localparam real HRST_MIN_NS = 60.0;
  localparam int RST_SYNC_STAGES = 2;
  localparam int WINDOW_TIMEOUT_HCLK = 400;
  localparam int REGISTER_READ_WAITS = 1;
  localparam int WRITE_WAITS = 0;

  // ports
  logic mclk;
  logic mrst_n;
  logic [14*CHANNELS-1:0] adc_data;
  logic adc_valid;
  logic adc_clk;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic [63:0] bb_in;
  logic [63:0] bb_out;
  logic [47:0] dds_ftw;
  logic dds_clk;
  logic hclk;
  logic hresetn;
  logic hsel;
  logic [15:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic hready;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic irq;

  cmcu dut (
    .mclk(mclk),
    .mrst_n(mrst_n),
    .adc_data(adc_data),
    .adc_valid(adc_valid),
    .adc_clk(adc_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bb_in(bb_in),
    .bb_out(bb_out),
    .dds_ftw(dds_ftw),
    .dds_clk(dds_clk),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq)
  );

  assign hready = hreadyout;

  // run options
  string test_name;
  int unsigned seed;
  real mclk_period;
  real hclk_period;
  real hclk_start;
  int errors;
  int checks;
  logic [31:0] irq_enable_shadow;

  initial begin
    test_name = "workload";
    seed = 1;
    mclk_period = 8.146;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", mclk_period));
    void'($urandom(seed));
    hclk_period = 20.0;
    hclk_start = 3.0 + real'($urandom_range(0, 1000)) / 100.0;
    // The holds run clocks hclk at the mclk rate, locked a quarter period late, so that a TEST write lasts a whole
    // number of mclk cycles.
    if (test_name == "holds") begin
      hclk_period = mclk_period;
      hclk_start = mclk_period / 4.0;
    end
  end

  // clocks
  initial begin
    mclk = 1'b0;
    #1;
    forever #(mclk_period / 2.0) mclk = ~mclk;
  end

  initial begin
    hclk = 1'b0;
    #(hclk_start);
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  // report tasks
  // Print the first errors only, because a clock check that fails can fail at every edge.
  localparam int ERRORS_PRINTED = 200;
  int errors_printed = 0;

  function automatic void fail(string what);
    errors++;
    if (errors_printed < ERRORS_PRINTED) begin
      errors_printed++;
      $display("ERROR at %.1f ns: %s", $realtime, what);
      if (errors_printed == ERRORS_PRINTED)
        $display("ERROR: further errors are counted, not printed");
    end
  endfunction

  function automatic void check32(string what, logic [31:0] got, logic [31:0] want, logic [31:0] mask = '1);
    checks++;
    if (((got ^ want) & mask) !== 32'h0)
      fail($sformatf("%s: got %08h, expected %08h (mask %08h)", what, got, want, mask));
  endfunction

  function automatic void check_true(string what, bit ok);
    checks++;
    if (!ok)
      fail(what);
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("%0d checks, 0 errors", checks);
    else
      $display("BENCH FAIL: %0d checks, %0d errors", checks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    $finish;
  endtask

  // epoch reference
  // The bench follows the epoch counter from mrst_n alone: the MCLK reset releases RST_SYNC_STAGES edges after
  // mrst_n rises, and the counter leaves 0 at the next edge.
  logic [RST_SYNC_STAGES-1:0] rst_sync_ref;
  logic rst_m_ref;
  longint abs_count;
  longint abs_before_edge;
  longint mclk_cycles;
  int epoch_index;
  int epoch_count_ref;

  assign rst_m_ref = rst_sync_ref[RST_SYNC_STAGES-1];
  assign epoch_index = int'(abs_count / EPOCH);
  assign epoch_count_ref = int'(abs_count % EPOCH);

  always @(posedge mclk or negedge mrst_n) begin
    if (!mrst_n) begin
      rst_sync_ref <= '0;
      abs_count <= 0;
    end
    else begin
      rst_sync_ref <= {rst_sync_ref[RST_SYNC_STAGES-2:0], 1'b1};
      if (rst_m_ref)
        abs_count <= abs_count + 1;
    end
  end

  always @(posedge mclk)
    mclk_cycles <= mclk_cycles + 1;

  always @(negedge mclk)
    abs_before_edge = abs_count;

  // report each epoch
  always @(posedge mclk) begin
    if (rst_m_ref && abs_count % EPOCH == EPOCH - 1)
      $display("[%.1f ns] epoch %0d starts (%0d errors so far)", $realtime, (abs_count + 1) / EPOCH, errors);
  end

  task automatic wait_mclk(int n);
    repeat (n) @(posedge mclk);
  endtask

  // wait until the reference count has reached (epoch, count)
  task automatic wait_until(int epoch, int count);
    longint target;
    target = longint'(epoch) * EPOCH + count;
    while (!(rst_m_ref && abs_count >= target))
      @(posedge mclk);
  endtask

  task automatic hsync();
    @(posedge hclk);
    #1;
  endtask

  // sample point, just before the next hclk edge
  task automatic hsample();
    #(hclk_period - 2.0);
  endtask

  // hclk edges, and irq as sampled 1 ns before the edge after each of them
  longint hclk_edges;
  logic irq_after_edge [256];

  initial
    hclk_edges = 0;

  always @(posedge hclk)
    hclk_edges++;

  always @(posedge hclk) begin
    #(hclk_period - 1.0);
    irq_after_edge[hclk_edges % 256] = irq;
  end

  // AHB master
  // Inputs change 1 ns after an hclk edge and outputs are sampled 1 ns before the next, so the master works the
  // same against RTL and netlists. A transfer is abandoned when hresetn asserts.
  typedef struct {
    bit write;
    logic [15:0] addr;
    logic [31:0] data;
  } transfer_t;

  task automatic ahb_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
    haddr = 16'h0000;
  endtask

  task automatic ahb_xfer(input bit write, input logic [15:0] addr, input logic [31:0] wdata, input logic [2:0] size,
                          output logic [31:0] rdata, output bit error, output int waits, output bit aborted);
    bit done;
    bit first_error;
    int guard;
    rdata = 'x;
    error = 1'b0;
    waits = 0;
    aborted = 1'b0;

    // address phase
    hsync();
    hsel = 1'b1;
    haddr = addr;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    hsample();
    guard = 0;
    while (!hreadyout && hresetn) begin
      guard++;
      if (guard > WINDOW_TIMEOUT_HCLK) begin
        fail($sformatf("hreadyout low for %0d cycles before the address phase of %04h", guard, addr));
        break;
      end
      hsync();
      hsample();
    end
    if (!hresetn) begin
      aborted = 1'b1;
      ahb_idle();
      return;
    end

    // data phase
    hsync();
    ahb_idle();
    hwdata = write ? wdata : 32'hDEAD_BEEF;
    done = 1'b0;
    first_error = 1'b0;
    while (!done) begin
      hsample();
      if (!hresetn) begin
        aborted = 1'b1;
        return;
      end
      if (first_error) begin
        checks++;
        if (!(hresp && hreadyout))
          fail($sformatf("ERROR response to %04h not two cycles: second cycle hresp %b hreadyout %b", addr, hresp, hreadyout));
        error = 1'b1;
        done = 1'b1;
      end
      else if (hreadyout) begin
        if (hresp)
          fail($sformatf("ERROR response to %04h without its first cycle (hreadyout high)", addr));
        error = hresp;
        rdata = hrdata;
        done = 1'b1;
      end
      else if (hresp) begin
        first_error = 1'b1;
      end
      else begin
        waits++;
        if (waits > WINDOW_TIMEOUT_HCLK) begin
          fail($sformatf("transfer to %04h hangs: %0d wait states", addr, waits));
          return;
        end
      end
      if (!done)
        hsync();
    end

    if (!error)
      check_waits(write, addr, waits);
  endtask

  // wait states of an OKAY register read or write
  int register_reads_timed;
  int writes_timed;

  function automatic bit is_window_address(logic [15:0] addr);
    return addr >= A_KRAM_A;
  endfunction

  function automatic void check_waits(bit write, logic [15:0] addr, int waits);
    checks++;
    if (write) begin
      writes_timed++;
      if (waits != WRITE_WAITS)
        fail($sformatf("write to %04h took %0d wait states, expected %0d", addr, waits, WRITE_WAITS));
    end
    else if (!is_window_address(addr)) begin
      register_reads_timed++;
      if (waits != REGISTER_READ_WAITS)
        fail($sformatf("register read of %04h took %0d wait states, expected %0d", addr, waits, REGISTER_READ_WAITS));
    end
  endfunction

  task automatic ahb_read(input logic [15:0] addr, output logic [31:0] rdata, output bit error);
    int waits;
    bit aborted;
    ahb_xfer(1'b0, addr, 32'h0, 3'b010, rdata, error, waits, aborted);
  endtask

  task automatic ahb_write(input logic [15:0] addr, input logic [31:0] wdata, output bit error);
    logic [31:0] unused;
    int waits;
    bit aborted;
    ahb_xfer(1'b1, addr, wdata, 3'b010, unused, error, waits, aborted);
  endtask

  // read and compare, expecting OKAY
  task automatic reg_check(string what, logic [15:0] addr, logic [31:0] want, logic [31:0] mask = '1);
    logic [31:0] data;
    bit error;
    ahb_read(addr, data, error);
    checks++;
    if (error)
      fail($sformatf("%s: read of %04h gave ERROR", what, addr));
    else
      check32(what, data, want, mask);
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] data);
    bit error;
    ahb_read(addr, data, error);
    checks++;
    if (error)
      fail($sformatf("read of %04h gave ERROR", addr));
  endtask

  task automatic reg_write(logic [15:0] addr, logic [31:0] data);
    bit error;
    ahb_write(addr, data, error);
    if (addr == A_IRQ_ENABLE && !error)
      irq_enable_shadow = data;
    checks++;
    if (error)
      fail($sformatf("write of %08h to %04h gave ERROR", data, addr));
  endtask

  task automatic expect_write_error(string what, logic [15:0] addr, logic [31:0] data, logic [2:0] size = 3'b010);
    logic [31:0] unused;
    bit error;
    int waits;
    bit aborted;
    ahb_xfer(1'b1, addr, data, size, unused, error, waits, aborted);
    checks++;
    if (!error)
      fail($sformatf("%s: write to %04h (hsize %0d) gave OKAY, expected ERROR", what, addr, size));
  endtask

  task automatic expect_read_error(string what, logic [15:0] addr, logic [2:0] size = 3'b010);
    logic [31:0] data;
    bit error;
    int waits;
    bit aborted;
    ahb_xfer(1'b0, addr, 32'h0, size, data, error, waits, aborted);
    checks++;
    if (!error)
      fail($sformatf("%s: read of %04h (hsize %0d) gave OKAY (%08h), expected ERROR", what, addr, size, data));
  endtask

  // Read a window word that the unit serves at once, which takes 10 to 12 wait states.
  localparam int WINDOW_WAITS_MIN = 10;
  localparam int WINDOW_WAITS_MAX = 12;
  int window_waits_seen [WINDOW_TIMEOUT_HCLK + 2];

  task automatic window_check_timed(string what, logic [15:0] addr, logic [31:0] want);
    logic [31:0] data;
    bit error;
    int waits;
    bit aborted;
    ahb_xfer(1'b0, addr, 32'h0, 3'b010, data, error, waits, aborted);
    checks++;
    if (error) begin
      fail($sformatf("%s: read of %04h gave ERROR", what, addr));
      return;
    end
    check32(what, data, want);
    window_waits_seen[waits]++;
    checks++;
    if (waits < WINDOW_WAITS_MIN || waits > WINDOW_WAITS_MAX)
      fail($sformatf("%s: %0d wait states, expected %0d to %0d", what, waits, WINDOW_WAITS_MIN, WINDOW_WAITS_MAX));
  endtask

  task automatic report_window_waits();
    string line;
    line = "";
    foreach (window_waits_seen[n])
      if (window_waits_seen[n] > 0)
        line = {line, $sformatf(" %0d x %0d", window_waits_seen[n], n)};
    $display("window reads served at once, wait states:%s", line);
  endtask

  // poll a register until (value & mask) == want
  task automatic poll(string what, logic [15:0] addr, logic [31:0] mask, logic [31:0] want, int limit_us);
    logic [31:0] data;
    bit error;
    realtime limit;
    limit = $realtime + limit_us * 1000.0;
    forever begin
      ahb_read(addr, data, error);
      if (!error && (data & mask) == want)
        return;
      if ($realtime > limit) begin
        fail($sformatf("%s: %04h still %08h after %0d us, waiting for %08h under mask %08h", what, addr, data, limit_us,
                       want, mask));
        return;
      end
    end
  endtask

  // resets
  task automatic mreset(real length_ns);
    mrst_n = 1'b0;
    #(length_ns);
    mrst_n = 1'b1;
  endtask

  task automatic hreset(real length_ns);
    irq_enable_shadow = 32'h0;
    hresetn = 1'b0;
    #(length_ns);
    hresetn = 1'b1;
    wait_hclk_release();
  endtask

  // Most tests leave two hclk edges after hresetn rises before the next transfer. The transfers in the first
  // cycles after the release are checked by test_first_cycle_after_hreset.
  task automatic wait_hclk_release();
    repeat (2) @(posedge hclk);
  endtask

  // wait for the Kalman RAMs after an MCLK reset
  task automatic wait_kram_ready();
    poll("KRAM_READY after reset", A_STATUS, 32'h1 << STATUS_KRAM_READY, 32'h1 << STATUS_KRAM_READY, 60);
  endtask

  // ------------------------------------------------------------------
  // baseband bus
  // bb_in changes 1 ns after each mclk edge. The reference pipe uses the bench's own view of the MCLK reset.
  logic [63:0] bb_ref1;
  logic [63:0] bb_ref2;
  bit bb_random;

  initial begin
    bb_in = 64'h0;
    bb_random = 1'b1;
  end

  always @(posedge mclk or negedge mrst_n) begin
    if (!mrst_n) begin
      bb_ref1 <= 64'h0;
      bb_ref2 <= 64'h0;
    end
    else if (rst_m_ref) begin
      bb_ref1 <= bb_in;
      bb_ref2 <= bb_ref1;
    end
  end

  always @(posedge mclk) begin
    #1;
    if (bb_random)
      bb_in = {$urandom, $urandom};
  end

  always @(negedge mclk) begin
    checks++;
    if (bb_out !== bb_ref2)
      fail($sformatf("bb_out %016h, expected %016h (bb_in two mclk cycles earlier, 0 in reset), mrst_n %b", bb_out,
                     bb_ref2, mrst_n));
    if (scan_out !== 8'h00)
      fail($sformatf("scan_out %02h in functional mode", scan_out));
  end

  // ------------------------------------------------------------------
  // forwarded clocks at the ports
  // Rising edge to rising edge is never shorter than the nominal period. Periods that span an MCLK reset are not
  // measured, because the dividers do not run during the reset. Its assertion and release are covered by the edge
  // and phase checks below, which run through every reset.
  realtime adc_rise_last;
  realtime dds_rise_last;
  realtime adc_edge_last;
  realtime dds_edge_last;
  realtime adc_gap_max;
  realtime dds_gap_max;
  realtime adc_gap_window;
  realtime dds_gap_window;

  always @(negedge mrst_n) begin
    adc_rise_last = -1.0;
    dds_rise_last = -1.0;
  end

  initial begin
    adc_rise_last = -1.0;
    dds_rise_last = -1.0;
    adc_edge_last = -1.0;
    dds_edge_last = -1.0;
  end

  always @(posedge adc_clk) begin
    if (adc_rise_last >= 0.0 && mrst_n) begin
      checks++;
      if ($realtime - adc_rise_last < 2.0 * mclk_period - 0.01)
        fail($sformatf("adc_clk period %.3f ns, nominal %.3f ns", $realtime - adc_rise_last, 2.0 * mclk_period));
      if ($realtime - adc_rise_last > adc_gap_max)
        adc_gap_max = $realtime - adc_rise_last;
      if ($realtime - adc_rise_last > adc_gap_window)
        adc_gap_window = $realtime - adc_rise_last;
      if ($realtime - adc_rise_last > 2.5 * mclk_period)
        $display("[%.1f ns] adc_clk period of %0d mclk cycles ends at epoch %0d count %0d", $realtime,
                 int'(($realtime - adc_rise_last) / mclk_period), epoch_index, epoch_count_ref);
    end
    adc_rise_last = mrst_n ? $realtime : -1.0;
  end

  always @(posedge dds_clk) begin
    if (dds_rise_last >= 0.0 && mrst_n) begin
      checks++;
      if ($realtime - dds_rise_last < 4.0 * mclk_period - 0.01)
        fail($sformatf("dds_clk period %.3f ns, nominal %.3f ns", $realtime - dds_rise_last, 4.0 * mclk_period));
      if ($realtime - dds_rise_last > dds_gap_max)
        dds_gap_max = $realtime - dds_rise_last;
      if ($realtime - dds_rise_last > dds_gap_window)
        dds_gap_window = $realtime - dds_rise_last;
      if ($realtime - dds_rise_last > 4.5 * mclk_period)
        $display("[%.1f ns] dds_clk period of %0d mclk cycles ends at epoch %0d count %0d", $realtime,
                 int'(($realtime - dds_rise_last) / mclk_period), epoch_index, epoch_count_ref);
    end
    dds_rise_last = mrst_n ? $realtime : -1.0;
  end

  // edges on mclk edges, phases whole
  // From the first release of mrst_n on, also while mrst_n asserts and releases, every edge of a forwarded clock
  // lies on a rising edge of mclk, and no high or low phase is shorter than that of the divided clock (one mclk
  // period for adc_clk, two for dds_clk).
  localparam int FORWARDED_PRINTED = 12;
  realtime mclk_rise_time;
  bit forwarded_armed;
  int forwarded_failures;

  initial begin
    mclk_rise_time = -1.0;
    forwarded_armed = 1'b0;
    forwarded_failures = 0;
  end

  always @(posedge mclk)
    mclk_rise_time = $realtime;

  always @(posedge mrst_n) begin
    if (!forwarded_armed) begin
      adc_edge_last = -1.0;
      dds_edge_last = -1.0;
    end
    forwarded_armed = 1'b1;
  end

  // These checks fail at every reset if they fail at all, so only the first failures are printed, and the rest
  // are counted.
  function automatic void fail_forwarded(string what);
    forwarded_failures++;
    if (forwarded_failures <= FORWARDED_PRINTED)
      fail(what);
    else
      errors++;
  endfunction

  function automatic void check_forwarded_edge(string name, bit level, realtime last, real phase_min);
    string kind;
    string phase;
    kind = "falls";
    phase = "high";
    if (level) begin
      kind = "rises";
      phase = "low";
    end
    checks++;
    if ($realtime != mclk_rise_time)
      fail_forwarded($sformatf("%s %s %.3f ns after the last rising edge of mclk (mrst_n %b)", name, kind,
                     $realtime - mclk_rise_time, mrst_n));
    checks++;
    if (last >= 0.0 && $realtime - last < phase_min - 0.01)
      fail_forwarded($sformatf("%s %s after a %s phase of %.3f ns, shorter than %.3f ns (mrst_n %b)", name, kind, phase,
                     $realtime - last, phase_min, mrst_n));
  endfunction

  always @(adc_clk) begin
    if (forwarded_armed) begin
      check_forwarded_edge("adc_clk", adc_clk, adc_edge_last, mclk_period);
      adc_edge_last = $realtime;
    end
  end

  always @(dds_clk) begin
    if (forwarded_armed) begin
      check_forwarded_edge("dds_clk", dds_clk, dds_edge_last, 2.0 * mclk_period);
      dds_edge_last = $realtime;
    end
  end

  // divided edges stay on the epoch grid
  always @(posedge dds_clk) begin
    if (mrst_n && rst_m_ref && abs_before_edge > 4) begin
      checks++;
      if ((abs_before_edge + 1) % 4 != 0)
        fail($sformatf("dds_clk rises at epoch count %0d, not a multiple of 4", (abs_before_edge + 1) % EPOCH));
    end
  end

  always @(posedge adc_clk) begin
    if (mrst_n && rst_m_ref && abs_before_edge > 4) begin
      checks++;
      if ((abs_before_edge + 1) % 2 != 0)
        fail($sformatf("adc_clk rises at epoch count %0d, not even", (abs_before_edge + 1) % EPOCH));
    end
  end

  // adc_clk at the epoch boundaries: the last epoch that began with a rising edge, and the level during the count
  // before the last boundary
  int adc_boundary_epoch;
  logic adc_level_before_boundary;

  initial begin
    adc_boundary_epoch = -1;
    adc_level_before_boundary = 1'b0;
  end

  always @(posedge adc_clk) begin
    if (mrst_n && rst_m_ref && (abs_before_edge + 1) % EPOCH == 0)
      adc_boundary_epoch = int'((abs_before_edge + 1) / EPOCH);
  end

  always @(negedge mclk) begin
    if (rst_m_ref && abs_count % EPOCH == EPOCH - 1)
      adc_level_before_boundary = adc_clk;
  end

  // dds_ftw changes only at a rising edge of dds_clk
  realtime dds_clk_rise_time;

  always @(posedge dds_clk)
    dds_clk_rise_time = $realtime;

  always @(dds_ftw) begin
    #0;
    if (mrst_n && rst_m_ref) begin
      checks++;
      if ($realtime != dds_clk_rise_time)
        fail($sformatf("dds_ftw changed to %012h away from a dds_clk rising edge", dds_ftw));
    end
  end

  // dds_ftw settled for its output budget before every rising edge of dds_clk
  // A change in the time step of an edge that lies on an mclk edge is the word launched by that edge, so the check
  // then reads the change before it. A change in the time step of an edge off the mclk edges fails in either order.
  localparam real DDS_FTW_BUDGET = 0.5;
  realtime ftw_change_last;
  realtime ftw_change_before;

  initial begin
    ftw_change_last = -1.0;
    ftw_change_before = -1.0;
  end

  always @(dds_ftw) begin
    if ($realtime != ftw_change_last)
      ftw_change_before = ftw_change_last;
    ftw_change_last = $realtime;
    if (forwarded_armed && dds_clk_rise_time == $realtime && mclk_rise_time != $realtime)
      fail_forwarded($sformatf("dds_ftw changed to %012h at a rising edge of dds_clk off the mclk edges (mrst_n %b)",
                               dds_ftw, mrst_n));
  end

  always @(posedge dds_clk) begin
    realtime settled;
    settled = (ftw_change_last == $realtime && mclk_rise_time == $realtime) ? ftw_change_before : ftw_change_last;
    if (forwarded_armed && settled >= 0.0) begin
      checks++;
      if ($realtime - settled < DDS_FTW_BUDGET * 4.0 * mclk_period - 0.01)
        fail_forwarded($sformatf("dds_ftw changed %.3f ns before a rising edge of dds_clk, it must be settled %.3f ns before (mrst_n %b, dds_ftw %012h)",
                       $realtime - settled, DDS_FTW_BUDGET * 4.0 * mclk_period, mrst_n, dds_ftw));
    end
  end

  // ------------------------------------------------------------------
  // case files
  // Every case file is written by model/make_cases.py. A run that needs a missing file fails.
  localparam int ADC_MAX = 131072;
  localparam int DDS_MAX = 65536;
  localparam int OPS_MAX = 4096;

  logic [63:0] adc_stream [ADC_MAX];
  logic [47:0] dds_expect [DDS_MAX];
  logic [159:0] ops [OPS_MAX];
  logic [63:0] staging_reset [128];
  int adc_length;
  int dds_length;
  int dds_first;
  bit adc_enable;
  bit dds_enable;
  real adc_delay;

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  // count the lines of data in a $readmemh array: the generator ends each file with an all-ones word
  task automatic load_case(string name, input bit need_dds, output bit loaded);
    string path;
    loaded = 1'b0;
    path = {"tests/cases/", name, ".adc.hex"};
    if (!file_exists(path)) begin
      fail($sformatf("case file %s missing", path));
      return;
    end
    for (int i = 0; i < ADC_MAX; i++)
      adc_stream[i] = '1;
    $readmemh(path, adc_stream);
    adc_length = 0;
    while (adc_length < ADC_MAX && adc_stream[adc_length] !== '1)
      adc_length++;

    path = {"tests/cases/", name, ".ops.hex"};
    if (!file_exists(path)) begin
      fail($sformatf("case file %s missing", path));
      return;
    end
    for (int i = 0; i < OPS_MAX; i++)
      ops[i] = '0;
    $readmemh(path, ops);

    if (need_dds) begin
      path = {"tests/cases/", name, ".dds.hex"};
      if (!file_exists(path)) begin
        fail($sformatf("case file %s missing", path));
        return;
      end
      for (int i = 0; i < DDS_MAX; i++)
        dds_expect[i] = '1;
      $readmemh(path, dds_expect);
      // first word is the index of the first compared mclk_d4 cycle
      dds_first = int'(dds_expect[0]);
      dds_length = 0;
      while (dds_length + 1 < DDS_MAX && dds_expect[dds_length + 1] !== '1)
        dds_length++;
    end
    $display("case %s: %0d samples, %0d DDS words from mclk_d4 cycle %0d", name, adc_length, dds_length, dds_first);
    loaded = 1'b1;
  endtask

  task automatic load_staging_reset();
    string path;
    path = "tests/cases/staging_reset.hex";
    for (int i = 0; i < 128; i++)
      staging_reset[i] = '1;
    if (!file_exists(path)) begin
      fail($sformatf("case file %s missing", path));
      return;
    end
    $readmemh(path, staging_reset);
  endtask

  // ------------------------------------------------------------------
  // ADC model
  // The ADC launches each sample adc_delay after a rising edge of adc_clk. Sample s of the stream is the one that the
  // block captures at the edge where the epoch reference reaches 2s. Each stream word is {valid, channel 3 .. 0}.
  // Without a case, adc_random gives valid samples of random data, and adc_beat a clean beat note on every channel.
  bit adc_random;
  bit adc_beat;

  // beat notes
  // Sample s of channel c has the phase beat_ftw * (s - 2) + beat_rate[c] * 2^6 * s + beat_start[c] (2^-32 cycle),
  // which the NCO at beat_ftw resolves to a phase that moves by beat_rate[c] LSB an epoch. Only the rate is
  // checked, so any constant offset of the NCO against the sample count drops out.
  localparam real PI = 3.14159265358979323846;
  localparam int BEAT_AMPLITUDE = 3000;
  logic [31:0] beat_ftw;
  int beat_rate [CHANNELS];
  logic [31:0] beat_start [CHANNELS];

  function automatic logic [13:0] beat_sample(int c, longint sample);
    logic [31:0] angle;
    real value;
    angle = 32'(longint'(beat_ftw) * (sample - 2)) + 32'(longint'(beat_rate[c]) * 64 * sample) + beat_start[c];
    value = real'(BEAT_AMPLITUDE) * $cos(2.0 * PI * real'(angle) / 4294967296.0);
    return 14'(int'(value));
  endfunction

  // pick a rate from 400 to 1,900 LSB an epoch, of either sign and different for every channel
  task automatic start_beat(logic [31:0] ftw);
    string line;
    int span;
    beat_ftw = ftw;
    span = 1500 / CHANNELS;
    line = "";
    for (int c = 0; c < CHANNELS; c++) begin
      beat_rate[c] = 400 + span * c + int'($urandom_range(0, span - 1));
      if ($urandom_range(0, 1) == 1)
        beat_rate[c] = -beat_rate[c];
      beat_start[c] = $urandom;
      line = {line, $sformatf(" %0d", beat_rate[c])};
    end
    $display("beat notes at%s LSB an epoch", line);
    adc_beat = 1'b1;
  endtask

  initial begin
    adc_enable = 1'b0;
    adc_random = 1'b0;
    adc_beat = 1'b0;
    adc_delay = 3.0;
    adc_data = '0;
    adc_valid = 1'b0;
  end

  always @(posedge adc_clk) begin
    longint sample;
    #(adc_delay);
    sample = abs_count / 2 + 1;
    if (adc_random && rst_m_ref) begin
      for (int c = 0; c < CHANNELS; c++)
        adc_data[14*c +: 14] = 14'($urandom);
      adc_valid = 1'b1;
    end
    else if (adc_beat && rst_m_ref) begin
      for (int c = 0; c < CHANNELS; c++)
        adc_data[14*c +: 14] = beat_sample(c, sample);
      adc_valid = 1'b1;
    end
    else if (adc_enable && rst_m_ref && sample < adc_length) begin
      for (int c = 0; c < CHANNELS; c++)
        adc_data[14*c +: 14] = adc_stream[sample][14*c +: 14];
      adc_valid = adc_stream[sample][56];
    end
    else begin
      adc_data = '0;
      adc_valid = 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // DDS model
  // The DDS captures dds_ftw at each rising edge of dds_clk. The word captured at the edge where the reference reaches
  // 4m is the one that the block held during mclk_d4 cycle m - 1.
  int dds_compared;

  initial
    dds_enable = 1'b0;

  always @(posedge dds_clk) begin
    logic [47:0] captured;
    longint cycle;
    captured = dds_ftw;
    cycle = (abs_before_edge + 1) / 4 - 1;
    if (dds_enable && mrst_n && rst_m_ref && cycle >= dds_first && cycle < dds_first + dds_length) begin
      checks++;
      dds_compared++;
      if (captured !== dds_expect[cycle - dds_first + 1])
        fail($sformatf("DDS captured %012h in mclk_d4 cycle %0d (epoch %0d), model %012h", captured, cycle, cycle / 512,
                       dds_expect[cycle - dds_first + 1]));
    end
  end

  // ------------------------------------------------------------------
  // operation list
  // Each word is {op[7:0], epoch[15:0], count[15:0], slack[15:0], addr[15:0], data[31:0], mask[31:0], spare[23:0]}.
  // An operation starts at the first hclk edge after the reference reaches (epoch, count) and fails when it cannot
  // start within slack mclk cycles, because the model placed it there.
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_WRITE_ERROR = 8'h02;
  localparam logic [7:0] OP_READ = 8'h03;
  localparam logic [7:0] OP_READ_ERROR = 8'h04;
  localparam logic [7:0] OP_WAIT = 8'h05;
  localparam logic [7:0] OP_PULSE = 8'h06;
  localparam logic [7:0] OP_IRQ = 8'h07;
  localparam logic [7:0] OP_FIGURE = 8'h08;
  localparam logic [7:0] OP_ADC_ON = 8'h09;
  localparam logic [7:0] OP_PRINT = 8'h0A;
  localparam logic [7:0] OP_STUCK = 8'h0B;
  localparam logic [7:0] OP_HRESET_READ = 8'h0C;
  localparam logic [7:0] OP_READ_TIMED = 8'h0D;

  int ops_done;
  int update_cycles_figure;

  // model words of the log and history entries that the case read, by address
  logic [31:0] window_expect [logic [15:0]];

  function automatic bit is_log_address(logic [15:0] addr);
    return addr >= A_LOG && addr < A_LOG + 16'h1000;
  endfunction

  function automatic bit is_hist_address(logic [15:0] addr);
    return addr >= A_HIST && addr < A_HIST + 16'(16'h800 * CHANNELS);
  endfunction

  task automatic run_ops();
    logic [7:0] op;
    int epoch;
    int count;
    int slack;
    logic [15:0] addr;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] got;
    bit error;
    longint late;
    for (int i = 0; i < OPS_MAX; i++) begin
      op = ops[i][159:152];
      epoch = int'(ops[i][151:136]);
      count = int'(ops[i][135:120]);
      slack = int'(ops[i][119:104]);
      addr = ops[i][103:88];
      data = ops[i][87:56];
      mask = ops[i][55:24];
      if (op == OP_END)
        break;
      wait_until(epoch, count);
      late = abs_count - (longint'(epoch) * EPOCH + count);
      if (late > slack)
        fail($sformatf("operation %0d starts %0d mclk cycles late (slack %0d)", i, late, slack));
      case (op)
        OP_WRITE:
          reg_write(addr, data);
        OP_WRITE_ERROR:
          expect_write_error($sformatf("operation %0d", i), addr, data);
        OP_READ: begin
          ahb_read(addr, got, error);
          checks++;
          if (error)
            fail($sformatf("operation %0d: read of %04h in epoch %0d gave ERROR", i, addr, epoch));
          else
            check32($sformatf("operation %0d: read of %04h in epoch %0d", i, addr, epoch), got, data, mask);
          if (mask == '1 && (is_log_address(addr) || is_hist_address(addr)))
            window_expect[addr] = data;
        end
        OP_READ_ERROR:
          expect_read_error($sformatf("operation %0d", i), addr);
        OP_WAIT:
          ;
        OP_PULSE:
          pulse_write(addr, data, int'(mask));
        OP_IRQ: begin
          checks++;
          if (irq !== data[0])
            fail($sformatf("operation %0d: irq %b in epoch %0d, expected %b", i, irq, epoch, data[0]));
        end
        OP_FIGURE: begin
          reg_read(A_UPDATE_CYCLES, got);
          update_cycles_figure = int'(got[15:0]);
          $display("FIGURE update_cycles %0d", update_cycles_figure);
          check_true($sformatf("UPDATE_CYCLES %0d exceeds 320", update_cycles_figure), update_cycles_figure <= 320);
          check_true("UPDATE_CYCLES is 0 after Kalman updates ran", update_cycles_figure > 0);
        end
        OP_ADC_ON:
          adc_enable = data[0];
        OP_STUCK:
          check_stuck_flags();
        OP_HRESET_READ:
          hreset_in_window(addr, data, int'(mask));
        OP_READ_TIMED:
          window_check_timed($sformatf("operation %0d: first window read after hresetn", i), addr, data);
        OP_PRINT:
          $display("[%.1f ns] epoch %0d count %0d: step %0d", $realtime, epoch_index, epoch_count_ref, data);
        default:
          fail($sformatf("operation %0d has unknown code %02h", i, op));
      endcase
      ops_done++;
    end
  endtask

  // Compare the stuck flags with the longest rising-edge gaps seen at the ports since the last comparison. A gap of 9
  // mclk cycles or more must set the flag and one of 7 or less must not.
  task automatic check_stuck_flags();
    logic [31:0] got;
    int gap [2];
    gap[0] = int'(adc_gap_window / mclk_period);
    gap[1] = int'(dds_gap_window / mclk_period);
    reg_read(A_IRQ_STATUS, got);
    $display("stuck flags %b%b, longest gaps mclk_d2 %0d and mclk_d4 %0d mclk cycles", got[IRQ_STUCK_D4],
             got[IRQ_STUCK_D2], gap[0], gap[1]);
    for (int k = 0; k < 2; k++) begin
      checks++;
      if (gap[k] >= 9 && !got[IRQ_STUCK_D2 + k])
        fail($sformatf("%s stopped for %0d mclk cycles and IRQ_STATUS %08h has no stuck flag", k ? "mclk_d4" : "mclk_d2",
                       gap[k], got));
      if (gap[k] <= 7 && got[IRQ_STUCK_D2 + k])
        fail($sformatf("%s longest gap %0d mclk cycles and IRQ_STATUS %08h has a stuck flag", k ? "mclk_d4" : "mclk_d2",
                       gap[k], got));
    end
    checks++;
    if (irq !== |(got & irq_enable_shadow))
      fail($sformatf("irq %b with IRQ_STATUS %08h and IRQ_ENABLE %08h", irq, got, irq_enable_shadow));
    reg_write(A_IRQ_STATUS, 32'h0000_0300);
    adc_gap_window = 0.0;
    dds_gap_window = 0.0;
  endtask

  // Write data, then 0 exactly hold hclk cycles later, with the second address phase overlapping the first data
  // phase where needed.
  task automatic pulse_write(logic [15:0] addr, logic [31:0] data, int hold);
    hsync();
    hsel = 1'b1;
    haddr = addr;
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize = 3'b010;
    for (int k = 0; k < hold; k++) begin
      hsync();
      if (k == 0)
        hwdata = data;
      if (k == hold - 1) begin
        hsel = 1'b1;
        haddr = addr;
        htrans = 2'b10;
        hwrite = 1'b1;
      end
      else
        ahb_idle();
    end
    if (hold == 0)
      hwdata = data;
    hsync();
    ahb_idle();
    hwdata = 32'h0;
    hsample();
    checks++;
    if (!hreadyout || hresp)
      fail($sformatf("pulse write to %04h not OKAY without wait states", addr));
    hsync();
  endtask

  // hresetn inside a window read
  // The reset asserts 10 ns into the hclk cycle that lies point cycles after the address phase, so it meets the
  // address phase, a wait state or the data phase. A read that it meets is lost with the bus reset. One that had
  // completed before must carry the model's word.
  localparam int HRESET_POINTS = 16;
  int hreset_address_hits = 0;
  int hreset_wait_hits [HRESET_POINTS] = '{default: 0};
  int hreset_data_hits = 0;
  int hreset_late = 0;

  task automatic hreset_in_window(logic [15:0] addr, logic [31:0] want, int point);
    logic [31:0] data;
    bit error;
    int waits;
    bit aborted;
    bit completed;
    string phase;
    completed = 1'b0;
    phase = "";
    fork
      begin
        ahb_xfer(1'b0, addr, 32'h0, 3'b010, data, error, waits, aborted);
        completed = !aborted;
      end
      begin
        @(posedge hclk);
        #(10.0 + point * hclk_period);
        if (completed)
          phase = "after the read";
        else if (point == 0)
          phase = "address phase";
        else if (!hreadyout)
          phase = $sformatf("wait state %0d", point);
        else
          phase = "data phase";
        irq_enable_shadow = 32'h0;
        hresetn = 1'b0;
        #(HRST_MIN_NS / 2.0);
        checks++;
        if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'h0)
          fail($sformatf("during hresetn hreadyout %b hresp %b hrdata %08h, expected 1, 0 and 0", hreadyout, hresp,
                         hrdata));
        #(HRST_MIN_NS / 2.0);
        hresetn = 1'b1;
        wait_hclk_release();
      end
    join

    // the read that hresetn met is lost, one that ended before it must be right
    checks++;
    if (phase == "after the read") begin
      hreset_late++;
      if (error)
        fail($sformatf("window read of %04h before hresetn gave ERROR", addr));
      else
        check32($sformatf("window read of %04h before hresetn", addr), data, want);
    end
    else begin
      if (point == 0)
        hreset_address_hits++;
      else if (phase == "data phase")
        hreset_data_hits++;
      else if (point < HRESET_POINTS)
        hreset_wait_hits[point]++;
      if (!aborted)
        fail($sformatf("window read of %04h went on through hresetn in the %s (%s %08h)", addr, phase,
                       error ? "ERROR" : "OKAY", data));
    end
  endtask

  // every part of a window read must have met hresetn at least once
  task automatic report_hreset_points();
    string line;
    line = "";
    for (int point = 1; point < HRESET_POINTS; point++)
      line = {line, $sformatf(" %0d", hreset_wait_hits[point])};
    $display("hresetn in a window read: address phase %0d, wait states 1 to %0d:%s, data phase %0d, after the read %0d",
             hreset_address_hits, HRESET_POINTS - 1, line, hreset_data_hits, hreset_late);
    check_true("hresetn never met the address phase of a window read", hreset_address_hits > 0);
    check_true("hresetn never met the data phase of a window read", hreset_data_hits > 0);
    for (int point = 1; point <= WINDOW_WAITS_MIN; point++)
      check_true($sformatf("hresetn never met wait state %0d of a window read", point), hreset_wait_hits[point] > 0);
  endtask

  // ------------------------------------------------------------------
  // model-driven runs
  task automatic run_case(string name, bit need_dds);
    bit loaded;
    // Stop both models first, because a second case in the same run is loaded while the block still runs.
    adc_enable = 1'b0;
    dds_enable = 1'b0;
    dds_compared = 0;
    ops_done = 0;
    load_case(name, need_dds, loaded);
    if (!loaded)
      return;
    adc_enable = 1'b1;
    dds_enable = need_dds;
    reset_both(MRST_MIN_NS, 0.0);
    run_ops();
    $display("%s: %0d operations, %0d DDS words compared", name, ops_done, dds_compared);
    check_true($sformatf("%s: no DDS word compared", name), !need_dds || dds_compared > 0);
  endtask

  // Read every log and history word of the case again, oldest first, after the last entry has been written. Each
  // read meets an SRAM whose last access was a different entry, so a word left over from that access shows.
  task automatic reread_windows();
    logic [31:0] data;
    bit error;
    int count;
    string window;
    $display("log and history entries read again after the case");
    count = 0;
    foreach (window_expect[addr]) begin
      window = "history";
      if (is_log_address(addr))
        window = "log";
      ahb_read(addr, data, error);
      checks++;
      if (error)
        fail($sformatf("second read of %s word %04h gave ERROR", window, addr));
      else
        check32($sformatf("second read of %s word %04h", window, addr), data, window_expect[addr]);
      count++;
    end
    $display("%0d log and history words read again", count);
    check_true("no log or history word to read again", count > 0);
  endtask

  // assert both resets, release hresetn, then mrst_n offset later
  task automatic reset_both(real length_ns, real offset_ns);
    ahb_idle();
    irq_enable_shadow = 32'h0;
    mrst_n = 1'b0;
    hresetn = 1'b0;
    #(length_ns);
    hresetn = 1'b1;
    #(offset_ns);
    mrst_n = 1'b1;
    wait_hclk_release();
  endtask

  // ------------------------------------------------------------------
  // run: ahb
  task automatic test_ahb();
    logic [31:0] data;
    logic [31:0] value;
    bit error;
    logic [15:0] addr;

    load_staging_reset();
    reset_both(MRST_MIN_NS, 0.0);
    $display("snapshot registers before the first snapshot");
    reg_check("STATUS before the first snapshot", A_STATUS, 32'h0);
    reg_check("EPOCH before the first snapshot", A_EPOCH, 32'h0);
    reg_check("HIST_PTR before the first snapshot", A_HIST_PTR, 32'h0);
    reg_check("IRQ_STATUS after reset", A_IRQ_STATUS, 32'h0);
    wait_kram_ready();

    $display("identification and reset values");
    reg_check("ID", A_ID, ID_VALUE);
    reg_check("CONFIG", A_CONFIG, CONFIG_VALUE);
    reg_check("IRQ_ENABLE reset", A_IRQ_ENABLE, 32'h0);
    reg_check("TEST reset", A_TEST, 32'h0);
    for (int i = 0; i < 128; i++) begin
      if (staging_reset[i] === '1)
        break;
      reg_check($sformatf("staging reset value at %04h", staging_reset[i][47:32]), staging_reset[i][47:32],
                staging_reset[i][31:0]);
    end
    reg_check("STATUS after reset", A_STATUS, (32'h1 << STATUS_KRAM_READY),
              (32'h1 << STATUS_COMMIT_PENDING) | (32'h1 << STATUS_MCLK_IN_RESET) | (32'h1 << STATUS_KRAM_READY));

    $display("staging registers");
    for (int c = 0; c < CHANNELS; c++) begin
      reg_write(A_WEIGHT + 16'(4 * c), 32'hA5A5_0000 + 32'(c));
      reg_write(A_PHASE_OFFSET + 16'(4 * c), 32'h5A5A_0000 + 32'(c));
      for (int k = 0; k < 8; k++)
        reg_write(A_KPARAM + 16'(32 * c + 4 * k), 32'h1000_0000 * 32'(k) + 32'(c));
    end
    reg_write(A_NCO_FTW, 32'h1234_5678);
    reg_write(A_SERVO_KP, 32'h0BAD_F00D);
    reg_write(A_SERVO_KI, 32'h0FED_CBA9);
    reg_write(A_DDS_NOMINAL_LO, 32'h89AB_CDEF);
    reg_write(A_DDS_NOMINAL_HI, 32'hFFFF_4567);
    reg_write(A_CTRL, 32'hFFFF_FFF5);
    for (int c = 0; c < CHANNELS; c++) begin
      reg_check("WEIGHT", A_WEIGHT + 16'(4 * c), 32'hA5A5_0000 + 32'(c));
      reg_check("PHASE_OFFSET", A_PHASE_OFFSET + 16'(4 * c), 32'h5A5A_0000 + 32'(c));
      for (int k = 0; k < 8; k++)
        reg_check("KPARAM", A_KPARAM + 16'(32 * c + 4 * k), 32'h1000_0000 * 32'(k) + 32'(c));
    end
    reg_check("NCO_FTW", A_NCO_FTW, 32'h1234_5678);
    reg_check("SERVO_KP", A_SERVO_KP, 32'h0BAD_F00D);
    reg_check("SERVO_KI", A_SERVO_KI, 32'h0FED_CBA9);
    reg_check("DDS_NOMINAL_LO", A_DDS_NOMINAL_LO, 32'h89AB_CDEF);
    reg_check("DDS_NOMINAL_HI", A_DDS_NOMINAL_HI, 32'h0000_4567);
    reg_check("CTRL", A_CTRL, 32'h0000_0005);
    reg_write(A_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_check("IRQ_ENABLE", A_IRQ_ENABLE, 32'h0000_0300 | (32'h1 << CHANNELS) - 1);
    reg_write(A_IRQ_ENABLE, 32'h0);
    reg_check("COMMIT reads 0", A_COMMIT, 32'h0);

    $display("error responses");
    for (int i = 0; i < 14; i++) begin
      case (i)
        0: addr = 16'h0030;
        1: addr = 16'h003C;
        2: addr = 16'h0058;
        3: addr = A_WEIGHT + 16'(4 * CHANNELS);
        4: addr = A_PHASE_OFFSET + 16'(4 * CHANNELS);
        5: addr = A_KPARAM + 16'(32 * CHANNELS);
        6: addr = 16'h0200;
        7: addr = 16'h0800;
        8: addr = 16'h1800;
        9: addr = 16'h3000;
        10: addr = A_HIST + 16'(16'h800 * CHANNELS);
        11: addr = 16'h8000;
        12: addr = 16'hFFFC;
        default: addr = 16'h0FFC;
      endcase
      expect_read_error($sformatf("unmapped read %04h", addr), addr);
      expect_write_error($sformatf("unmapped write %04h", addr), addr, 32'h0);
    end
    expect_read_error("byte read of ID", A_ID, 3'b000);
    expect_read_error("halfword read of ID", A_ID, 3'b001);
    expect_write_error("byte write of NCO_FTW", A_NCO_FTW, 32'h0, 3'b000);
    expect_write_error("halfword write of NCO_FTW", A_NCO_FTW, 32'h0, 3'b001);
    expect_write_error("doubleword write of NCO_FTW", A_NCO_FTW, 32'h0, 3'b011);
    expect_read_error("unaligned read", A_ID + 16'h2);
    expect_read_error("unaligned read", A_NCO_FTW + 16'h1);
    expect_write_error("unaligned write", A_NCO_FTW + 16'h2, 32'h0);
    expect_read_error("unaligned window read", A_KRAM_B + 16'h2);
    reg_check("NCO_FTW kept after failed writes", A_NCO_FTW, 32'h1234_5678);
    foreach (ro_addresses[i]) begin
      ahb_read(ro_addresses[i], value, error);
      expect_write_error($sformatf("write to read-only %04h", ro_addresses[i]), ro_addresses[i], ~value);
    end
    reg_check("ID after write", A_ID, ID_VALUE);
    reg_check("CONFIG after write", A_CONFIG, CONFIG_VALUE);
    expect_write_error("write to KRAM_A window", A_KRAM_A, 32'h0);
    expect_write_error("write to KRAM_B window", A_KRAM_B + 16'h4, 32'h0);
    expect_write_error("write to LOG window", A_LOG, 32'h0);
    expect_write_error("write to HIST window", A_HIST, 32'h0);

    $display("memory windows");
    // KRAM_B holds the staging reset values of KPARAM until a commit. No engine run or load uses port B meanwhile.
    for (int c = 0; c < CHANNELS; c++)
      for (int k = 0; k < 8; k++)
        window_check_timed($sformatf("KRAM_B word %0d before commit", 16 * c + k), A_KRAM_B + 16'(4 * (16 * c + k)),
                           staging_reset_of(A_KPARAM + 16'(32 * c + 4 * k)));
    reg_read(A_HIST_PTR, data);
    for (int c = 0; c < CHANNELS; c++) begin
      ahb_read(A_HIST + 16'(16'h800 * c) + 16'(4 * 511), data, error);
      check_true($sformatf("HIST[%0d] window read gave ERROR", c), !error);
    end
    ahb_read(A_LOG + 16'(8 * 511), data, error);
    check_true("LOG window read gave ERROR", !error);
    ahb_read(A_LOG + 16'(8 * 511 + 4), data, error);
    check_true("LOG window read of the high word gave ERROR", !error);
    ahb_read(A_KRAM_A + 16'h3FC, data, error);
    check_true("KRAM_A window read gave ERROR", !error);

    $display("commit");
    reg_write(A_COMMIT, 32'h1);
    reg_check("COMMIT_PENDING after COMMIT", A_STATUS, 32'h1 << STATUS_COMMIT_PENDING, 32'h1 << STATUS_COMMIT_PENDING);
    expect_write_error("staging write while COMMIT_PENDING", A_NCO_FTW, 32'h0);
    expect_write_error("KPARAM write while COMMIT_PENDING", A_KPARAM, 32'h0);
    expect_write_error("COMMIT while COMMIT_PENDING", A_COMMIT, 32'h1);
    reg_check("NCO_FTW kept while COMMIT_PENDING", A_NCO_FTW, 32'h1234_5678);
    reg_check("KPARAM kept while COMMIT_PENDING", A_KPARAM, 32'h0);
    poll("COMMIT_PENDING clears", A_STATUS, 32'h1 << STATUS_COMMIT_PENDING, 32'h0, 40);
    wait_mclk(100);
    for (int c = 0; c < CHANNELS; c++)
      for (int k = 0; k < 8; k++)
        window_check_timed($sformatf("KRAM_B word %0d after commit", 16 * c + k), A_KRAM_B + 16'(4 * (16 * c + k)),
                           32'h1000_0000 * 32'(k) + 32'(c));
    reg_write(A_NCO_FTW, 32'h0);
    reg_check("staging write after the commit", A_NCO_FTW, 32'h0);
    reg_write(A_COMMIT, 32'h0);
    reg_check("COMMIT with bit 0 clear starts nothing", A_STATUS, 32'h0, 32'h1 << STATUS_COMMIT_PENDING);

    test_irq();
    test_back_to_back();
    test_window_after_hreset();
    test_snapshot_irq();
    report_window_waits();
  endtask

  // IRQ_STATUS against the snapshot that sets it
  // With HOLD_D2 set every snapshot carries STUCK_D2. EPOCH is read back to back across the snapshot. The first read
  // that returns the new epoch had its address phase at edge t, so the snapshot became visible at edge t - 1 or t.
  // IRQ_STATUS takes the bit at the same edge and irq follows one edge later: irq must be low after edge t - 1 and
  // high after edge t + 1. Every other trial starts the reads one cycle later, so that both edges occur. The last
  // trials write W1C of the bit in every cycle across the snapshot, which must still raise irq for one cycle.
  localparam int SNAPSHOT_READ_TRIALS = 8;
  localparam int SNAPSHOT_W1C_TRIALS = 2;
  localparam int SNAPSHOT_READS = 20;

  task automatic test_snapshot_irq();
    logic [15:0] addrs [$];
    logic [31:0] values [$];
    longint edges [$];
    transfer_t list [$];
    logic [31:0] old_epoch;
    logic [31:0] data;
    int epoch;
    int first_new;
    longint t;
    longint start_edge;
    bit raised;
    $display("IRQ_STATUS against the snapshot that sets it");
    reg_write(A_IRQ_ENABLE, 32'h1 << IRQ_STUCK_D2);
    reg_write(A_TEST, 32'h1);
    for (int trial = 0; trial < SNAPSHOT_READ_TRIALS + SNAPSHOT_W1C_TRIALS; trial++) begin
      epoch = (epoch_count_ref < 1800) ? epoch_index : epoch_index + 1;
      wait_until(epoch, 1900);
      reg_write(A_IRQ_STATUS, 32'h1 << IRQ_STUCK_D2);
      reg_read(A_EPOCH, old_epoch);
      check_true($sformatf("irq %b after W1C of STUCK_D2 in epoch %0d", irq, epoch), irq === 1'b0);
      wait_until(epoch, EPOCH - 12);

      if (trial < SNAPSHOT_READ_TRIALS) begin
        if (trial % 2 == 1)
          @(posedge hclk);
        addrs = {};
        for (int i = 0; i < SNAPSHOT_READS; i++)
          addrs.push_back(A_EPOCH);
        ahb_read_stream(addrs, values, edges);
        first_new = -1;
        foreach (values[i])
          if (first_new < 0 && values[i] !== old_epoch)
            first_new = i;
        if (first_new == 0) begin
          fail($sformatf("snapshot of epoch %0d: EPOCH changed before the reads from count %0d", epoch, EPOCH - 12));
          continue;
        end
        if (first_new < 0) begin
          fail($sformatf("snapshot of epoch %0d: EPOCH unchanged after %0d reads from count %0d", epoch, SNAPSHOT_READS,
                         EPOCH - 12));
          continue;
        end
        t = edges[first_new];
        $display("snapshot of epoch %0d: EPOCH %0d first read at edge t, irq after edges t - 1 to t + 2: %b%b%b%b", epoch,
                 values[first_new], irq_after_edge[(t - 1) % 256], irq_after_edge[t % 256],
                 irq_after_edge[(t + 1) % 256], irq_after_edge[(t + 2) % 256]);
        check_true($sformatf("snapshot of epoch %0d: irq high after edge t - 1, before EPOCH changed", epoch),
                   irq_after_edge[(t - 1) % 256] === 1'b0);
        check_true($sformatf("snapshot of epoch %0d: EPOCH new at the read with its address phase at edge t, irq still low after edge t + 1",
                             epoch), irq_after_edge[(t + 1) % 256] === 1'b1);
        reg_check($sformatf("IRQ_STATUS after the snapshot of epoch %0d", epoch), A_IRQ_STATUS, 32'h1 << IRQ_STUCK_D2,
                  32'h1 << IRQ_STUCK_D2);
      end
      else begin
        list = {};
        for (int i = 0; i < 2 * SNAPSHOT_READS; i++)
          list.push_back('{1'b1, A_IRQ_STATUS, 32'h1 << IRQ_STUCK_D2});
        start_edge = hclk_edges;
        ahb_back_to_back(list);
        raised = 1'b0;
        for (longint k = start_edge; k < hclk_edges; k++)
          if (irq_after_edge[k % 256] === 1'b1)
            raised = 1'b1;
        reg_read(A_EPOCH, data);
        check_true($sformatf("W1C in every cycle from count %0d: EPOCH %0d did not change", EPOCH - 12, data),
                   data !== old_epoch);
        check_true($sformatf("W1C in every cycle across the snapshot of epoch %0d: irq never rose, the snapshot lost STUCK_D2",
                             epoch), raised);
        reg_check("IRQ_STATUS after W1C in every cycle", A_IRQ_STATUS, 32'h0, 32'h1 << IRQ_STUCK_D2);
      end
    end

    // the snapshot after the release still carries the hold
    reg_write(A_TEST, 32'h0);
    wait_until(epoch_index + 2, 100);
    reg_write(A_IRQ_STATUS, 32'h0000_031F);
    reg_write(A_IRQ_ENABLE, 32'h0);
  endtask

  // back-to-back transfers
  // Each address phase is driven in the data phase of the transfer before and held while hreadyout is low, so a
  // read follows a write to the same register at once and a write waits out a read's wait states. With first_cycle
  // set the caller is 1 ns past the edge before the first address phase, as right after hresetn, and the wait
  // states of register transfers are counted but not checked.
  task automatic ahb_back_to_back(transfer_t list [$], bit first_cycle = 1'b0);
    logic [31:0] values [$];
    longint edges [$];
    ahb_pipeline(list, first_cycle, 1'b1, values, edges);
  endtask

  // Back-to-back register reads. Returns each word and the hclk edge that took its address phase.
  task automatic ahb_read_stream(logic [15:0] addrs [$], output logic [31:0] values [$], output longint edges [$]);
    transfer_t list [$];
    foreach (addrs[i])
      list.push_back('{1'b0, addrs[i], 32'h0});
    ahb_pipeline(list, 1'b0, 1'b0, values, edges);
  endtask

  // Run transfers back to back, returning each read word and the hclk edge that took each address phase. With
  // check_reads clear the read data is returned unchecked, and register reads are held to their wait states.
  task automatic ahb_pipeline(transfer_t list [$], bit first_cycle, bit check_reads, output logic [31:0] values [$],
                              output longint edges [$]);
    int presented;
    int active;
    int waits;
    int cycles;
    bit ready;
    string line;
    values = {};
    edges = {};
    presented = 0;
    active = -1;
    waits = 0;
    cycles = 0;
    line = "";
    if (!first_cycle)
      hsync();
    drive_address(list[0]);
    while (active >= 0 || presented < list.size()) begin
      hsample();
      ready = hreadyout;
      if (first_cycle && cycles == 0) begin
        checks++;
        if (!ready)
          fail($sformatf("hreadyout low at the first hclk edge after hresetn, with no transfer before (address phase of %04h held)",
                         list[0].addr));
      end
      cycles++;
      if (active >= 0 && !ready) begin
        if (hresp)
          fail($sformatf("back-to-back transfer to %04h gave ERROR", list[active].addr));
        waits++;
        if (waits > WINDOW_TIMEOUT_HCLK) begin
          fail($sformatf("back-to-back transfer to %04h hangs", list[active].addr));
          ahb_idle();
          return;
        end
      end
      else if (active >= 0) begin
        checks++;
        if (!list[active].write)
          values.push_back(hrdata);
        if (hresp)
          fail($sformatf("back-to-back transfer to %04h gave ERROR without its first cycle", list[active].addr));
        else if (first_cycle) begin
          line = {line, $sformatf(" %04h:%0d", list[active].addr, waits)};
          if (!list[active].write)
            check32($sformatf("read of %04h right after hresetn", list[active].addr), hrdata, list[active].data);
        end
        else if (list[active].write)
          check_waits(1'b1, list[active].addr, waits);
        else if (!check_reads)
          check_waits(1'b0, list[active].addr, waits);
        else if (is_window_address(list[active].addr)) begin
          check32($sformatf("back-to-back window read of %04h", list[active].addr), hrdata, list[active].data);
          check_true($sformatf("back-to-back window read of %04h took %0d wait states", list[active].addr, waits),
                     waits >= WINDOW_WAITS_MIN && waits <= WINDOW_WAITS_MAX);
        end
        else begin
          check32($sformatf("back-to-back read of %04h", list[active].addr), hrdata, list[active].data);
          check_waits(1'b0, list[active].addr, waits);
        end
      end

      // the address phase in flight moves to the data phase
      hsync();
      if (ready) begin
        if (presented < list.size())
          edges.push_back(hclk_edges);
        active = (presented < list.size()) ? presented : -1;
        presented++;
        waits = 0;
        if (active >= 0)
          hwdata = list[active].write ? list[active].data : 32'hDEAD_BEEF;
        if (presented < list.size())
          drive_address(list[presented]);
        else
          ahb_idle();
      end
    end
    if (first_cycle)
      $display("transfers right after hresetn, address and wait states:%s", line);
  endtask

  task automatic drive_address(transfer_t transfer);
    hsel = 1'b1;
    haddr = transfer.addr;
    htrans = 2'b10;
    hwrite = transfer.write;
    hsize = 3'b010;
  endtask


  task automatic test_back_to_back();
    transfer_t list [$];
    $display("back-to-back transfers");
    list = '{
      '{1'b1, A_NCO_FTW, 32'h600D_0001},
      '{1'b0, A_NCO_FTW, 32'h600D_0001},
      '{1'b0, A_ID, ID_VALUE},
      '{1'b1, A_SERVO_KP, 32'h600D_0002},
      '{1'b1, A_SERVO_KI, 32'h600D_0003},
      '{1'b0, A_SERVO_KP, 32'h600D_0002},
      '{1'b0, A_SERVO_KI, 32'h600D_0003},
      '{1'b0, A_KRAM_B + 16'h4, 32'h1000_0000},
      '{1'b1, A_NCO_FTW, 32'h600D_0004},
      '{1'b0, A_NCO_FTW, 32'h600D_0004},
      '{1'b0, A_CONFIG, CONFIG_VALUE},
      '{1'b1, A_IRQ_ENABLE, 32'h0000_0000}
    };
    ahb_back_to_back(list);
    reg_check("NCO_FTW after back-to-back transfers", A_NCO_FTW, 32'h600D_0004);
    reg_check("SERVO_KP after back-to-back transfers", A_SERVO_KP, 32'h600D_0002);
  endtask

  // A window read as the first transfer after hresetn, at 16 phases of hclk against mclk. The MCLK side has been idle
  // throughout, so the read is served at once.
  task automatic test_window_after_hreset();
    $display("window read right after hresetn");
    for (int i = 0; i < 16; i++) begin
      repeat (i + 1) @(posedge hclk);
      hreset(HRST_MIN_NS);
      window_check_timed($sformatf("KRAM_B word 1 right after hresetn (%0d)", i), A_KRAM_B + 16'h4,
                         32'h1000_0000);
    end
  endtask

  logic [15:0] ro_addresses [] = '{A_ID, A_CONFIG, A_STATUS, A_EPOCH, A_HIST_PTR, A_LOG_PTR, A_UPDATE_CYCLES,
                                   A_CHANNEL_STATUS};

  function automatic logic [31:0] staging_reset_of(logic [15:0] addr);
    for (int i = 0; i < 128; i++) begin
      if (staging_reset[i] === '1)
        break;
      if (staging_reset[i][47:32] == addr)
        return staging_reset[i][31:0];
    end
    fail($sformatf("no staging reset value for %04h in the case file", addr));
    return 32'h0;
  endfunction

  // irq and IRQ_STATUS through the divider holds
  task automatic test_irq();
    logic [31:0] data;
    $display("irq and IRQ_STATUS");
    reg_check("IRQ_STATUS clear", A_IRQ_STATUS, 32'h0, 32'h0000_031F);
    check_true("irq low with nothing pending", irq === 1'b0);
    reg_write(A_IRQ_ENABLE, 32'h1 << IRQ_STUCK_D4);
    reg_write(A_TEST, 32'h2);
    reg_check("TEST.HOLD_D4 reads back", A_TEST, 32'h2, 32'h3);
    wait_mclk(40);
    reg_write(A_TEST, 32'h0);
    wait_until(epoch_index + 1, 100);
    reg_check("IRQ_STATUS.STUCK_D4 after a long hold", A_IRQ_STATUS, 32'h1 << IRQ_STUCK_D4, 32'h1 << IRQ_STUCK_D4);
    hsync();
    check_true($sformatf("irq %b with STUCK_D4 enabled", irq), irq === 1'b1);
    reg_write(A_IRQ_ENABLE, 32'h0);
    hsync();
    hsync();
    check_true($sformatf("irq %b with STUCK_D4 masked", irq), irq === 1'b0);
    reg_write(A_IRQ_STATUS, 32'h1 << IRQ_STUCK_D2);
    reg_check("W1C of another bit keeps STUCK_D4", A_IRQ_STATUS, 32'h1 << IRQ_STUCK_D4, 32'h1 << IRQ_STUCK_D4);
    reg_write(A_IRQ_STATUS, 32'h1 << IRQ_STUCK_D4);
    reg_check("W1C clears STUCK_D4", A_IRQ_STATUS, 32'h0, 32'h0000_031F);
    reg_write(A_IRQ_ENABLE, 32'h1 << IRQ_STUCK_D4);
    hsync();
    hsync();
    check_true($sformatf("irq %b after W1C", irq), irq === 1'b0);
    reg_write(A_IRQ_ENABLE, 32'h0);
  endtask

  // mclk_d2 held across an epoch boundary
  // One-cycle HOLD_D2 pulses are swept over the last cycles of every sixth epoch. A pulse that removes the boundary
  // edge of adc_clk, with the clock held high or low, leaves the phasemeters without a dump, and every channel's
  // measurement of the new epoch must be invalid. A pulse this late disturbs its own epoch and the next, and each
  // invalid dump spoils the two after it, so six epochs apart every pulse follows a valid measurement.
  localparam int BOUNDARY_TRIALS = 6;
  localparam int BOUNDARY_FIRST_COUNT = EPOCH - 10;

  task automatic test_boundary_holds();
    logic [31:0] word;
    int epoch;
    int missed_high;
    int missed_low;
    string level;
    $display("mclk_d2 held across the epoch boundary");
    adc_enable = 1'b0;
    dds_enable = 1'b0;
    reset_both(MRST_MIN_NS, 0.0);
    adc_random = 1'b1;
    reg_write(A_NCO_FTW, 32'h1000_0000);
    reg_write(A_CTRL, (32'h1 << CHANNELS) - 1);
    reg_write(A_COMMIT, 32'h1);
    missed_high = 0;
    missed_low = 0;
    for (int trial = 0; trial < BOUNDARY_TRIALS; trial++) begin
      epoch = 5 + 6 * trial;
      wait_until(epoch, 400);
      for (int c = 0; c < CHANNELS; c++) begin
        reg_read(A_HIST + 16'(16'h800 * c) + 16'(4 * (epoch % 512)), word);
        check_true($sformatf("channel %0d measurement of epoch %0d invalid before the hold", c, epoch),
                   word[0] === 1'b1);
      end

      // place the pulse, then see what adc_clk did at the boundary
      wait_until(epoch, BOUNDARY_FIRST_COUNT + trial);
      pulse_write(A_TEST, 32'h1, 1);
      wait_until(epoch + 1, 400);
      if (adc_boundary_epoch == epoch + 1) begin
        $display("HOLD_D2 pulse from count %0d: boundary edge kept", BOUNDARY_FIRST_COUNT + trial);
        continue;
      end
      level = "low";
      if (adc_level_before_boundary)
        level = "high";
      $display("HOLD_D2 pulse from count %0d: boundary edge removed, adc_clk held %s", BOUNDARY_FIRST_COUNT + trial,
               level);
      if (adc_level_before_boundary)
        missed_high++;
      else
        missed_low++;
      for (int c = 0; c < CHANNELS; c++) begin
        reg_read(A_HIST + 16'(16'h800 * c) + 16'(4 * ((epoch + 1) % 512)), word);
        check_true($sformatf("channel %0d measurement of epoch %0d valid without a boundary dump (%08h)", c, epoch + 1,
                             word), word[0] === 1'b0);
      end
    end
    check_true("no pulse removed a boundary edge with adc_clk held high", missed_high > 0);
    check_true("no pulse removed a boundary edge with adc_clk held low", missed_low > 0);
    adc_random = 1'b0;
  endtask


  // adc_clk rises early in each epoch
  // The count at which adc_clk rose for the third time after the boundary of epoch adc_early_epoch, or -1. Without a
  // hold that is count 6, where the phasemeters put out the words of the boundary dump.
  int adc_early_epoch;
  int adc_early_rises;
  int adc_third_rise_count;

  initial begin
    adc_early_epoch = -1;
    adc_early_rises = 0;
    adc_third_rise_count = -1;
  end

  always @(posedge adc_clk) begin
    longint reached;
    if (mrst_n && rst_m_ref) begin
      reached = abs_before_edge + 1;
      if (int'(reached / EPOCH) != adc_early_epoch) begin
        adc_early_epoch = int'(reached / EPOCH);
        adc_early_rises = 0;
        adc_third_rise_count = -1;
      end
      if (reached % EPOCH != 0) begin
        adc_early_rises++;
        if (adc_early_rises == 3)
          adc_third_rise_count = int'(reached % EPOCH);
      end
    end
  end

  // History words against the beat notes
  // Every valid word must lie on its channel's beat note: the phase moved since the last valid word must match the
  // rate within BEAT_TOLERANCE. Words of the epochs in invalid_from .. invalid_to must be invalid.
  localparam int BEAT_TOLERANCE = 16;

  task automatic check_beat_history(int first, int last, int invalid_from [$], int invalid_to [$], output int valid_words);
    logic [31:0] word;
    logic [31:0] previous_word;
    int previous;
    int moved;
    int expected;
    int error;
    int worst;
    bit must_be_invalid;
    valid_words = 0;
    worst = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      previous = -1;
      previous_word = 32'h0;
      for (int i = first; i <= last; i++) begin
        reg_read(A_HIST + 16'(16'h800 * c) + 16'(4 * (i % 512)), word);
        must_be_invalid = 1'b0;
        foreach (invalid_from[k])
          if (i >= invalid_from[k] && i <= invalid_to[k])
            must_be_invalid = 1'b1;
        checks++;
        if (must_be_invalid && word[0])
          fail($sformatf("channel %0d history word of epoch %0d (%08h) valid, but a hold touched the epoch", c, i, word));
        if (!word[0])
          continue;
        valid_words++;
        // a word off the beat note is not taken as the reference of the next one
        if (previous >= 0) begin
          moved = int'({word[31:1], 1'b0} - {previous_word[31:1], 1'b0});
          expected = beat_rate[c] * (i - previous);
          error = (moved > expected) ? moved - expected : expected - moved;
          checks++;
          if (error > BEAT_TOLERANCE) begin
            fail($sformatf("channel %0d history word of epoch %0d (%08h) moved %0d LSB from epoch %0d (%08h), the beat note %0d",
                           c, i, word, moved, previous, previous_word, expected));
            continue;
          end
          if (error > worst)
            worst = error;
        end
        previous = i;
        previous_word = word;
      end
    end
    $display("history of epochs %0d to %0d: %0d valid words, those on the beat notes at most %0d LSB off", first,
             last, valid_words, worst);
  endtask

  // Kalman frequency of every channel against its beat note, read through KRAM_A (f, 16 fraction bits)
  task automatic check_kalman_rates(string what, int tolerance);
    logic [31:0] word;
    real rate;
    for (int c = 0; c < CHANNELS; c++) begin
      reg_read(A_KRAM_A + 16'(4 * (32 * c + 2)), word);
      rate = real'($signed(word)) / 65536.0;
      $display("%s: channel %0d kf_freq %.1f LSB an epoch, beat note %0d", what, c, rate, beat_rate[c]);
      check_true($sformatf("%s: channel %0d kf_freq %.1f LSB an epoch, beat note %0d", what, c, rate, beat_rate[c]),
                 rate > real'(beat_rate[c] - tolerance) && rate < real'(beat_rate[c] + tolerance));
    end
  endtask

  // mclk_d2 held from the first counts of an epoch
  // HOLD_D2 is written at counts 2042 to 2047, so the hold reaches mclk at the start of the next epoch, after the
  // boundary dump, and is written 0 at a random count from 100 to 160. The CORDIC takes the phasemeter words from
  // count 33 on. Each history word of the held epoch must be invalid or lie on the beat note, and the held epoch's
  // own dump and the two after it must be invalid. Five epochs apart every hold follows a valid measurement. No
  // jump may be flagged, because a hold is no fault of the standards.
  localparam int EARLY_TRIALS = 6;
  localparam int EARLY_FIRST_EPOCH = 8;
  localparam int EARLY_SPACING = 5;

  task automatic test_early_holds();
    int epoch;
    int release_count;
    int late;
    int valid_words;
    int invalid_from [$];
    int invalid_to [$];
    logic [31:0] data;
    $display("mclk_d2 held from the first counts of an epoch");
    adc_enable = 1'b0;
    dds_enable = 1'b0;
    adc_random = 1'b0;
    reset_both(MRST_MIN_NS, 0.0);
    start_beat(32'h0F5C_28F5);
    reg_write(A_NCO_FTW, beat_ftw);
    reg_write(A_CTRL, (32'h1 << CHANNELS) - 1);
    reg_write(A_COMMIT, 32'h1);
    wait_until(EARLY_FIRST_EPOCH - 1, 600);
    reg_write(A_IRQ_STATUS, 32'h0000_031F);
    late = 0;
    for (int trial = 0; trial < EARLY_TRIALS; trial++) begin
      epoch = EARLY_FIRST_EPOCH + EARLY_SPACING * trial;
      release_count = int'($urandom_range(100, 160));
      wait_until(epoch, EPOCH - 6 + trial);
      reg_write(A_TEST, 32'h1);
      wait_until(epoch + 1, release_count);
      reg_write(A_TEST, 32'h0);
      wait_until(epoch + 1, 400);
      $display("HOLD_D2 written at count %0d and released at count %0d: third adc_clk rise of epoch %0d at count %0d",
               EPOCH - 6 + trial, release_count, epoch + 1, adc_early_epoch == epoch + 1 ? adc_third_rise_count : -1);
      if (adc_early_epoch != epoch + 1 || adc_third_rise_count > 32)
        late++;
      invalid_from.push_back(epoch + 2);
      invalid_to.push_back(epoch + 4);
    end
    wait_until(epoch + 6, 1100);
    check_beat_history(EARLY_FIRST_EPOCH - 2, epoch + 5, invalid_from, invalid_to, valid_words);
    reg_read(A_IRQ_STATUS, data);
    check_true($sformatf("jump flagged across the holds (IRQ_STATUS %08h)", data), data[4:0] == 5'h0);
    check_kalman_rates("after the holds", 16);
    check_true("no hold stopped adc_clk before the CORDIC took the words", late > 0);
    adc_beat = 1'b0;
  endtask

  // window reads with hclk locked to mclk
  // With the clocks locked every window read that the unit serves at once takes the same number of wait states, so
  // the first read after hresetn and the first after mrst_n must take no more than the reads before them.
  task automatic test_locked_windows();
    logic [31:0] data;
    bit error;
    int waits;
    bit aborted;
    int steady;
    $display("window reads after resets with hclk locked to mclk");
    wait_until(epoch_index + 1, 1100);
    steady = -1;
    for (int i = 0; i < 4; i++) begin
      ahb_xfer(1'b0, A_KRAM_A + 16'h3FC, 32'h0, 3'b010, data, error, waits, aborted);
      check_true("KRAM_A word 255 read gave ERROR", !error);
      check32("KRAM_A word 255", data, 32'h0);
      if (steady < 0)
        steady = waits;
      check_true($sformatf("window read %0d took %0d wait states, the first %0d", i, waits, steady), waits == steady);
    end
    $display("window read with locked clocks: %0d wait states", steady);

    hreset(HRST_MIN_NS);
    ahb_xfer(1'b0, A_KRAM_A + 16'h3FC, 32'h0, 3'b010, data, error, waits, aborted);
    check_true("first window read after hresetn gave ERROR", !error);
    check_true($sformatf("first window read after hresetn took %0d wait states, %0d before", waits, steady),
               waits == steady);

    mreset(MRST_MIN_NS);
    poll("MCLK_IN_RESET falls", A_STATUS, 32'h1 << STATUS_MCLK_IN_RESET, 32'h0, 2);
    wait_mclk(300);
    ahb_xfer(1'b0, A_KRAM_A + 16'h3FC, 32'h0, 3'b010, data, error, waits, aborted);
    check_true("first window read after mrst_n gave ERROR", !error);
    check32("KRAM_A word 255 after mrst_n", data, 32'h0);
    check_true($sformatf("first window read after mrst_n took %0d wait states, %0d before", waits, steady),
               waits == steady);
  endtask

  // ------------------------------------------------------------------
  // run: phase
  // A phase step that the CIC spreads over four epochs, made exact by committing PHASE_OFFSET in four consecutive
  // epochs. Channel 1 steps down by STEP_PARTS, channel 2 up by the same parts, channel 0 has no step. Each step
  // channel must be flagged in the step epochs and tracked again afterwards: no flag after STEP_SETTLE epochs
  // beyond the last part, and kf_freq back within STEP_RATE_TOLERANCE of its beat note at the end.
  localparam int STEP_FIRST_EPOCH = 21;
  localparam int STEP_SETTLE = 2;
  localparam int STEP_LAST_EPOCH = STEP_FIRST_EPOCH + 13;
  localparam int STEP_RATE_TOLERANCE = 16;
  localparam int STEP_PARTS [4] = '{-164, -4094, -4132, -170};

  task automatic test_step_recovery();
    logic [31:0] data;
    logic [CHANNELS-1:0] flags [STEP_LAST_EPOCH + 1];
    int offset;
    int part;
    string line;
    string wrong;
    bit step_flagged;
    $display("phase steps spread over four epochs");
    adc_enable = 1'b0;
    dds_enable = 1'b0;
    reset_both(MRST_MIN_NS, 0.0);
    start_beat(32'h0F5C_28F5);
    reg_write(A_NCO_FTW, beat_ftw);
    reg_write(A_CTRL, (32'h1 << CHANNELS) - 1);
    reg_write(A_COMMIT, 32'h1);
    offset = 0;
    for (int epoch = 0; epoch <= STEP_LAST_EPOCH; epoch++)
      flags[epoch] = '0;

    // read and clear the jump flags of the epoch before; commit the next part of the step
    for (int epoch = 6; epoch <= STEP_LAST_EPOCH + 1; epoch++) begin
      wait_until(epoch, 300);
      reg_read(A_IRQ_STATUS, data);
      flags[epoch - 1] = data[CHANNELS-1:0];
      if (data[CHANNELS-1:0] != '0)
        reg_write(A_IRQ_STATUS, {{(32 - CHANNELS){1'b0}}, data[CHANNELS-1:0]});
      part = epoch + 1 - STEP_FIRST_EPOCH;
      if (part >= 0 && part < 4) begin
        offset += STEP_PARTS[part];
        reg_write(A_PHASE_OFFSET + 16'h4, 32'(offset));
        reg_write(A_PHASE_OFFSET + 16'h8, 32'(-offset));
        reg_write(A_COMMIT, 32'h1);
        $display("[%.1f ns] epoch %0d: PHASE_OFFSET %0d and %0d committed", $realtime, epoch, offset, -offset);
      end
    end

    // flags allowed only in the step epochs and the settling epochs after them
    for (int c = 0; c < CHANNELS; c++) begin
      line = "";
      step_flagged = 1'b0;
      wrong = "";
      for (int epoch = 5; epoch <= STEP_LAST_EPOCH; epoch++) begin
        line = {line, flags[epoch][c] ? "J" : "."};
        if (flags[epoch][c] && epoch >= STEP_FIRST_EPOCH && epoch < STEP_FIRST_EPOCH + 4)
          step_flagged = 1'b1;
        if (flags[epoch][c] && (c == 0 || epoch < STEP_FIRST_EPOCH || epoch >= STEP_FIRST_EPOCH + 4 + STEP_SETTLE))
          wrong = {wrong, $sformatf(" %0d", epoch)};
      end
      $display("channel %0d jump flags of epochs 5 to %0d: %s", c, STEP_LAST_EPOCH, line);
      check_true($sformatf("channel %0d jump flagged in epochs%s, step in epochs %0d to %0d (flags %s)", c, wrong,
                           STEP_FIRST_EPOCH, STEP_FIRST_EPOCH + 3, line), wrong == "");
      if (c > 0)
        check_true($sformatf("channel %0d step not flagged (flags %s)", c, line), step_flagged);
    end
    wait_until(STEP_LAST_EPOCH + 1, 1100);
    check_kalman_rates("after the step", STEP_RATE_TOLERANCE);
    adc_beat = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // run: monitor
  task automatic test_monitor();
    logic [31:0] data;
    int offset;
    reset_both(MRST_MIN_NS, 0.0);
    wait_kram_ready();
    reg_write(A_IRQ_ENABLE, (32'h1 << IRQ_STUCK_D2) | (32'h1 << IRQ_STUCK_D4));

    // release mrst_n in each mclk_d4 phase and once from a random point
    for (int phase = 0; phase < 5; phase++) begin
      offset = (phase < 4) ? phase : int'($urandom_range(0, 3));
      @(posedge mclk);
      while (mclk_cycles % 4 != 0)
        @(posedge mclk);
      mrst_n = 1'b0;
      #(MRST_MIN_NS);
      while (mclk_cycles % 4 != offset)
        @(posedge mclk);
      #(mclk_period * (phase < 4 ? 0.5 : real'($urandom_range(1, 99)) / 100.0));
      mrst_n = 1'b1;
      $display("mrst_n released in mclk phase %0d", offset);
      wait_until(1, 100);
      reg_check($sformatf("no stuck flag after release in phase %0d", offset), A_IRQ_STATUS, 32'h0,
                (32'h1 << IRQ_STUCK_D2) | (32'h1 << IRQ_STUCK_D4));
      check_true($sformatf("irq %b after release in phase %0d", irq, offset), irq === 1'b0);
    end

    // divided clocks dead from reset
    for (int bit_index = 0; bit_index < 2; bit_index++) begin
      mrst_n = 1'b0;
      reg_write(A_TEST, 32'h1 << bit_index);
      #(MRST_MIN_NS);
      mrst_n = 1'b1;
      $display("mrst_n released with %s set", bit_index ? "HOLD_D4" : "HOLD_D2");
      wait_until(1, 100);
      reg_check($sformatf("stuck flag with %s held from reset", bit_index ? "mclk_d4" : "mclk_d2"), A_IRQ_STATUS,
                32'h1 << (IRQ_STUCK_D2 + bit_index), 32'h1 << (IRQ_STUCK_D2 + bit_index));
      check_true($sformatf("irq %b with a dead divided clock", irq), irq === 1'b1);
      reg_write(A_TEST, 32'h0);
      reg_write(A_IRQ_STATUS, 32'h0000_031F);
      // the snapshot at the end of this epoch still carries the stuck cycles before the release
      wait_until(2, 100);
      reg_write(A_IRQ_STATUS, 32'h0000_031F);
      wait_until(3, 100);
      reg_check("stuck flag gone after the hold ends and W1C", A_IRQ_STATUS, 32'h0, 32'h0000_0300);
      check_true($sformatf("irq %b after the hold ends and W1C", irq), irq === 1'b0);
    end
  endtask

  // ------------------------------------------------------------------
  // run: resets
  task automatic test_resets();
    logic [31:0] data;
    bit error;
    int waits;
    bit aborted;
    logic [31:0] kparam_word;

    load_staging_reset();
    reset_both(MRST_MIN_NS, 0.0);
    wait_kram_ready();

    // commit a known set
    for (int c = 0; c < CHANNELS; c++)
      for (int k = 0; k < 8; k++)
        reg_write(A_KPARAM + 16'(32 * c + 4 * k), 32'hC000_0000 + 32'(16 * c + k));
    reg_write(A_NCO_FTW, 32'h0101_0101);
    reg_write(A_COMMIT, 32'h1);
    poll("COMMIT_PENDING clears", A_STATUS, 32'h1 << STATUS_COMMIT_PENDING, 32'h0, 40);
    wait_mclk(100);

    // mrst_n alone in mid-traffic
    $display("mrst_n alone");
    fork
      mreset(MRST_MIN_NS);
      begin
        repeat (6) reg_check("NCO_FTW during mrst_n", A_NCO_FTW, 32'h0101_0101);
      end
    join
    reg_check("staging kept through mrst_n", A_KPARAM, 32'hC000_0000);
    ahb_read(A_KRAM_B, data, error);
    checks++;
    if (!error)
      check32("KRAM_B read in the first hclk cycle after mrst_n", data, staging_reset_of(A_KPARAM));
    wait_kram_ready();
    ahb_read(A_KRAM_B, data, error);
    check_true("KRAM_B read after mrst_n gave ERROR", !error);
    check32("KRAM_B holds the reset value after mrst_n", data, staging_reset_of(A_KPARAM));

    // hresetn alone in mid-traffic
    $display("hresetn alone");
    reg_write(A_IRQ_ENABLE, 32'h0000_0300);
    fork
      hreset(HRST_MIN_NS);
      begin
        wait_mclk(2);
        ahb_xfer(1'b0, A_KRAM_B, 32'h0, 3'b010, data, error, waits, aborted);
      end
    join
    ahb_read(A_ID, data, error);
    check_true("read of ID in the first hclk cycle after hresetn gave ERROR", !error);
    check32("ID in the first hclk cycle after hresetn", data, ID_VALUE);
    reg_check("IRQ_ENABLE after hresetn", A_IRQ_ENABLE, 32'h0);

    test_first_cycle_after_hreset();
    reg_check("KPARAM staging after hresetn", A_KPARAM, staging_reset_of(A_KPARAM));

    // both at the minimum length from a random point, then a first-cycle access
    $display("both resets from random points");
    for (int i = 0; i < 4; i++) begin
      wait_mclk(int'($urandom_range(1, 3000)));
      hsync();
      #(real'($urandom_range(0, 1999)) / 100.0);
      reset_both(MRST_MIN_NS, 0.0);
      ahb_read(A_ID, data, error);
      check_true("ID read right after both resets gave ERROR", !error);
      check32("ID right after both resets", data, ID_VALUE);
      reg_check("COMMIT_PENDING after both resets", A_STATUS, 32'h0, 32'h1 << STATUS_COMMIT_PENDING);
      wait_kram_ready();
    end

    test_reset_during_window();
    test_reset_across_window();
    test_reset_during_commit();
    test_hreset_during_load();
    test_status_at_mreset();
  endtask

  // transfers from the first cycle after hresetn
  // hresetn is released just after hclk edge e0, and a write, a read of the same register and a read of ID follow
  // back to back, with address phases from e1 on. Each must take effect and each read return its register. Wait
  // states are allowed in the data phases, but the first address phase is taken at e1. IRQ_ENABLE, which
  // hresetn resets with the bus, and NCO_FTW of the staging bank take turns.
  localparam int FIRST_CYCLE_TRIALS = 8;

  task automatic test_first_cycle_after_hreset();
    transfer_t list [$];
    logic [15:0] target;
    logic [31:0] value;
    realtime edge_time;
    $display("transfers from the first hclk cycle after hresetn");
    for (int trial = 0; trial < FIRST_CYCLE_TRIALS; trial++) begin
      if (trial % 2 == 0) begin
        target = A_IRQ_ENABLE;
        value = (32'h1 << IRQ_STUCK_D2) | ($urandom & ((32'h1 << IRQ_STUCK_D4) | (32'h1 << CHANNELS) - 1));
      end
      else begin
        target = A_NCO_FTW;
        value = $urandom | 32'h1;
      end
      wait_mclk(int'($urandom_range(1, 200)));
      hsync();
      ahb_idle();
      irq_enable_shadow = 32'h0;
      hresetn = 1'b0;
      repeat (4 + trial % 2) @(posedge hclk);
      edge_time = $realtime;
      #(0.1 + real'($urandom_range(0, 80)) / 100.0);
      hresetn = 1'b1;
      #(edge_time + 1.0 - $realtime);
      list = '{'{1'b1, target, value}, '{1'b0, target, value}, '{1'b0, A_ID, ID_VALUE}};
      ahb_back_to_back(list, 1'b1);
      reg_check($sformatf("%04h after its write right after hresetn", target), target, value);
    end
    reg_write(A_IRQ_ENABLE, 32'h0);
  endtask

  // STATUS and the snapshot registers while mrst_n asserts
  // STATUS is read back to back, alone or between reads of the snapshot registers, while mrst_n asserts at 5 ns
  // steps against the reads. From the first read that shows MCLK_IN_RESET on, KRAM_READY, DDS_VALID and every
  // snapshot register must read 0, also after MCLK_IN_RESET falls, because the next snapshot is an epoch away.
  localparam int STATUS_TRIALS = 8;
  localparam int STATUS_READS = 24;

  task automatic test_status_at_mreset();
    logic [15:0] addrs [$];
    logic [31:0] values [$];
    longint edges [$];
    logic [31:0] shown;
    bit in_reset;
    bit in_reset_seen;
    string line;
    $display("STATUS read back to back while mrst_n asserts");
    for (int trial = 0; trial < STATUS_TRIALS; trial++) begin
      shown = (32'h1 << STATUS_KRAM_READY) | ((trial % 4 == 0) ? (32'h1 << STATUS_DDS_VALID) : 32'h0);
      poll($sformatf("snapshot before trial %0d", trial), A_STATUS, shown, shown, 80);
      addrs = {};
      for (int i = 0; i < STATUS_READS; i++) begin
        if (trial % 2 == 1 && i % 2 == 1)
          addrs.push_back(A_EPOCH + 16'(4 * ((i / 2) % 5)));
        else
          addrs.push_back(A_STATUS);
      end
      fork
        ahb_read_stream(addrs, values, edges);
        begin
          @(posedge hclk);
          #(1.0 + 8.0 * hclk_period + 5.0 * trial);
          mreset(MRST_MIN_NS);
        end
      join

      in_reset = 1'b0;
      in_reset_seen = 1'b0;
      line = "";
      foreach (values[i]) begin
        if (addrs[i] == A_STATUS) begin
          in_reset = values[i][STATUS_MCLK_IN_RESET];
          if (in_reset)
            in_reset_seen = 1'b1;
          line = {line, $sformatf(" %0h", values[i][3:0])};
          checks++;
          if (in_reset_seen && values[i][STATUS_DDS_VALID:STATUS_KRAM_READY] != 2'b00)
            fail($sformatf("trial %0d: STATUS read %0d is %08h, KRAM_READY or DDS_VALID with or after MCLK_IN_RESET",
                           trial, i, values[i]));
          if (i == 0)
            check_true($sformatf("trial %0d: first STATUS %08h shows no snapshot", trial, values[i]),
                       (values[i] & shown) == shown);
        end
        else begin
          line = {line, " -"};
          checks++;
          if (in_reset_seen && values[i] != 32'h0)
            fail($sformatf("trial %0d: %04h reads %08h after a STATUS read with MCLK_IN_RESET", trial, addrs[i],
                           values[i]));
        end
      end
      $display("mrst_n %0.1f ns into the reads, STATUS[3:0]:%s", 8.0 * hclk_period + 5.0 * trial, line);
      check_true($sformatf("trial %0d: no STATUS read showed MCLK_IN_RESET", trial), in_reset_seen);
    end
  endtask

  // mrst_n asserted in each mclk cycle of a KRAM_B window read
  task automatic test_reset_during_window();
    logic [31:0] data;
    bit error;
    int waits;
    bit aborted;
    logic [31:0] committed;
    $display("mrst_n in each mclk cycle of a window read");
    for (int offset = 0; offset < 24; offset++) begin
      wait_kram_ready();
      committed = 32'hB000_0000 + 32'(offset);
      reg_write(A_KPARAM, committed);
      reg_write(A_COMMIT, 32'h1);
      poll("COMMIT_PENDING clears", A_STATUS, 32'h1 << STATUS_COMMIT_PENDING, 32'h0, 40);
      wait_mclk(60);
      fork
        ahb_xfer(1'b0, A_KRAM_B, 32'h0, 3'b010, data, error, waits, aborted);
        begin
          @(posedge hclk);
          #(1.0 + offset * mclk_period / 2.0);
          mreset(MRST_MIN_NS);
        end
      join
      checks++;
      if (!error && data !== committed)
        fail($sformatf("window read with mrst_n at +%0d half cycles: %08h, expected ERROR or %08h", offset, data, committed));
      ahb_read(A_ID, data, error);
      check_true("ID read right after mrst_n gave ERROR", !error);
    end
  endtask

  // mrst_n at 4 ns steps across a whole window read, from before its address phase to after its last wait state.
  // Every MCLK reset loads the default KPARAM words into KRAM_B, so the default word is the only correct data.
  task automatic test_reset_across_window();
    logic [31:0] data;
    logic [31:0] expected;
    bit error;
    int waits;
    bit aborted;
    int completed;
    int refused;
    $display("mrst_n at 80 points across a window read");
    expected = staging_reset_of(A_KPARAM + 16'hC);
    completed = 0;
    refused = 0;
    mreset(MRST_MIN_NS);
    for (int step = 0; step < 80; step++) begin
      // wait for the MCLK side and the Kalman RAM initialization
      poll("MCLK_IN_RESET falls", A_STATUS, 32'h1 << STATUS_MCLK_IN_RESET, 32'h0, 2);
      wait_mclk(300);
      fork
        ahb_xfer(1'b0, A_KRAM_B + 16'hC, 32'h0, 3'b010, data, error, waits, aborted);
        begin
          @(posedge hclk);
          #(1.0 + 4.0 * step);
          mreset(MRST_MIN_NS);
        end
      join
      checks++;
      if (error)
        refused++;
      else begin
        completed++;
        if (data !== expected)
          fail($sformatf("window read with mrst_n at +%0d ns: %08h, expected ERROR or %08h", 1 + 4 * step, data,
                         expected));
      end
    end
    $display("%0d reads completed, %0d ended with ERROR", completed, refused);
    check_true("no read completed before mrst_n", completed > 0);
    check_true("no read ended with ERROR", refused > 0);
  endtask

  // mrst_n in each mclk cycle of a commit handshake near the epoch boundary
  task automatic test_reset_during_commit();
    logic [31:0] data;
    bit error;
    $display("mrst_n in each mclk cycle of a commit");
    for (int offset = 0; offset < 20; offset++) begin
      wait_kram_ready();
      wait_until(epoch_index, 2030);
      reg_write(A_COMMIT, 32'h1);
      wait_mclk(offset);
      mreset(MRST_MIN_NS);
      poll("COMMIT_PENDING clears after mrst_n", A_STATUS, 32'h1 << STATUS_COMMIT_PENDING, 32'h0, 40);
      ahb_read(A_NCO_FTW, data, error);
      check_true("staging write after an interrupted commit", !error);
    end
    // the handshake still works
    reg_write(A_KPARAM + 16'h4, 32'hD00D_0001);
    reg_write(A_COMMIT, 32'h1);
    poll("COMMIT_PENDING clears", A_STATUS, 32'h1 << STATUS_COMMIT_PENDING, 32'h0, 40);
    wait_mclk(100);
    reg_check("KRAM_B word 1 after a commit that follows the resets", A_KRAM_B + 16'h4, 32'hD00D_0001);
  endtask

  // hresetn during the parameter load
  // The load runs in epoch counts 0 to 8 x CHANNELS + 2 and the MCLK view of hresetn follows it by two or three cycles.
  // hresetn asserted at counts up to 32 must leave the reset values in KRAM_B, from count 42 on the committed set, and
  // before the boundary the previous set. In between either set is whole.
  task automatic test_hreset_during_load();
    logic [31:0] word;
    bit error;
    int reset_count;
    int new_count;
    int other_count;
    longint target;
    logic [31:0] previous_words [32];
    $display("hresetn during the parameter load");
    wait_kram_ready();
    for (int i = 0; i < 8 * CHANNELS; i++)
      reg_write(A_KPARAM + 16'(32 * (i / 8) + 4 * (i % 8)), 32'hF000_0000 + 32'(i));
    reg_write(A_COMMIT, 32'h1);
    poll("COMMIT_PENDING clears", A_STATUS, 32'h1 << STATUS_COMMIT_PENDING, 32'h0, 40);
    for (int offset = -8; offset <= 56; offset += 4) begin
      wait_kram_ready();
      for (int i = 0; i < 8 * CHANNELS; i++) begin
        ahb_read(A_KRAM_B + 16'(4 * (16 * (i / 8) + i % 8)), previous_words[i], error);
        check_true("KRAM_B read before the commit gave ERROR", !error);
      end
      for (int c = 0; c < CHANNELS; c++)
        for (int k = 0; k < 8; k++)
          reg_write(A_KPARAM + 16'(32 * c + 4 * k), 32'hE000_0000 + 32'(offset + 100) * 256 + 32'(16 * c + k));
      wait_until(epoch_index + 1, 0);
      wait_until(epoch_index, EPOCH - 300);
      reg_write(A_COMMIT, 32'h1);
      target = longint'(epoch_index + 1) * EPOCH + offset;
      while (abs_count < target)
        @(posedge mclk);
      hreset(HRST_MIN_NS);
      wait_mclk(200);
      reset_count = 0;
      new_count = 0;
      other_count = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        for (int k = 0; k < 8; k++) begin
          ahb_read(A_KRAM_B + 16'(4 * (16 * c + k)), word, error);
          check_true("KRAM_B read after hresetn gave ERROR", !error);
          if (word == staging_reset_of(A_KPARAM + 16'(32 * c + 4 * k)))
            reset_count++;
          else if (word == 32'hE000_0000 + 32'(offset + 100) * 256 + 32'(16 * c + k))
            new_count++;
          else if (word == previous_words[8 * c + k])
            other_count++;
          else
            fail($sformatf("KRAM_B word %0d is %08h after hresetn at load count %0d: not the reset, committed or previous value",
                           16 * c + k, word, offset));
        end
      end
      $display("hresetn at load count %0d: %0d reset words, %0d new, %0d previous", offset, reset_count, new_count,
               other_count);
      checks++;
      if (offset < 0 && other_count + reset_count != 8 * CHANNELS)
        fail($sformatf("hresetn %0d cycles before the load left %0d reset and %0d new KPARAM words", -offset,
                       reset_count, new_count));
      if (offset >= 0 && offset <= 8 * CHANNELS && reset_count != 8 * CHANNELS)
        fail($sformatf("hresetn at load count %0d left %0d new and %0d previous KPARAM words", offset, new_count,
                       other_count));
      if (offset >= 8 * CHANNELS + 10 && new_count != 8 * CHANNELS)
        fail($sformatf("hresetn at count %0d after the load left %0d reset and %0d previous KPARAM words", offset,
                       reset_count, other_count));
      if (reset_count != 8 * CHANNELS && new_count != 8 * CHANNELS && other_count + reset_count != 8 * CHANNELS)
        fail($sformatf("hresetn at load count %0d left a mixture in KRAM_B", offset));
    end
  endtask

  // ------------------------------------------------------------------
  // run: forwarded
  // The same case runs after mrst_n released in each of the four mclk phases.
  task automatic test_forwarded();
    bit loaded;
    load_case("forwarded", 1'b1, loaded);
    if (!loaded)
      return;
    adc_enable = 1'b1;
    dds_enable = 1'b1;
    for (int phase = 0; phase < 4; phase++) begin
      ahb_idle();
      mrst_n = 1'b0;
      hresetn = 1'b0;
      #(MRST_MIN_NS);
      hresetn = 1'b1;
      while (mclk_cycles % 4 != phase)
        @(posedge mclk);
      #(mclk_period * 0.3);
      mrst_n = 1'b1;
      $display("mrst_n released in mclk phase %0d", phase);
      dds_compared = 0;
      ops_done = 0;
      adc_delay = (phase % 2 == 0) ? 1.0 : 2.0 * mclk_period * 0.4;
      run_ops();
      check_true($sformatf("no DDS word compared after release in phase %0d", phase), dds_compared > 0);
    end
  endtask

  // mrst_n between mclk edges
  // mrst_n asserts at a random point inside an mclk cycle, in each of the four cycles of the mclk_d4 period in turn,
  // while dds_ftw carries a steered word, and releases at a random point inside a later cycle. The edge, phase and
  // dds_ftw checks of every run judge the forwarded clocks and dds_ftw through both. DDS_NOMINAL is committed after
  // every release, so that the first target moves dds_ftw away from its reset word before the next assertion.
  localparam int EDGE_TRIALS = 8;
  localparam logic [47:0] EDGE_NOMINAL = 48'h4000_0000_0000;
  localparam logic [47:0] DDS_RESET_WORD = 48'h5555_5555_5555;

  task automatic test_reset_edges();
    int phase;
    int adc_low;
    int dds_low;
    int steered;
    logic [47:0] word;
    $display("mrst_n asserted and released between mclk edges");
    adc_enable = 1'b0;
    dds_enable = 1'b0;
    reg_write(A_DDS_NOMINAL_LO, EDGE_NOMINAL[31:0]);
    reg_write(A_DDS_NOMINAL_HI, {16'h0, EDGE_NOMINAL[47:32]});
    adc_low = 0;
    dds_low = 0;
    steered = 0;
    for (int trial = 0; trial < EDGE_TRIALS; trial++) begin
      poll("MCLK_IN_RESET falls", A_STATUS, 32'h1 << STATUS_MCLK_IN_RESET, 32'h0, 2);
      reg_write(A_COMMIT, 32'h1);
      wait_until(2, int'($urandom_range(200, 1800)));

      // assert inside a cycle of the chosen count mod 4
      phase = trial % 4;
      do begin
        @(posedge mclk);
        #0.01;
      end while (abs_count % 4 != phase);
      #(mclk_period * real'($urandom_range(10, 90)) / 100.0 - 0.01);
      word = dds_ftw;
      if (!adc_clk)
        adc_low++;
      if (!dds_clk)
        dds_low++;
      if (word != DDS_RESET_WORD)
        steered++;
      $display("mrst_n asserted in count %0d mod 4, adc_clk %b, dds_clk %b, dds_ftw %012h", phase, adc_clk, dds_clk,
               word);
      mrst_n = 1'b0;

      // release inside a cycle, a random number of cycles later
      #(MRST_MIN_NS);
      wait_mclk(int'($urandom_range(0, 3)));
      #(mclk_period * real'($urandom_range(10, 90)) / 100.0);
      mrst_n = 1'b1;
    end
    check_true("mrst_n never asserted with adc_clk low", adc_low > 0);
    check_true("mrst_n never asserted with dds_clk low", dds_low > 0);
    check_true("mrst_n never asserted with a steered dds_ftw", steered > 0);
    wait_until(1, 100);
  endtask

  // ------------------------------------------------------------------
  // watchdog
  initial begin
    realtime limit_us;
    limit_us = 4000.0;
    #(limit_us * 1000.0);
    $display("BENCH FAIL: watchdog after %.0f us in run %s", limit_us, test_name);
    $finish;
  end

  // ------------------------------------------------------------------
  // run selection
  initial begin
    errors = 0;
    checks = 0;
    irq_enable_shadow = 32'h0;
    mrst_n = 1'b0;
    hresetn = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    hwdata = 32'h0;
    ahb_idle();
    #(50.0);
    $display("run %s, seed %0d, mclk %.3f ns, hclk %.3f ns", test_name, seed, mclk_period, hclk_period);
    case (test_name)
      "workload": begin
        run_case("workload", 1'b1);
        reread_windows();
      end
      "ahb": test_ahb();
      "config": run_case("config", 1'b1);
      "phase": begin
        run_case("phase", 1'b1);
        test_step_recovery();
      end
      "gaps": begin
        run_case("gaps", 1'b1);
        run_case("enables", 1'b1);
        run_case("gap_limits", 1'b1);
      end
      "holds": begin
        run_case("holds", 1'b1);
        test_boundary_holds();
        test_early_holds();
        test_locked_windows();
      end
      "monitor": test_monitor();
      "resets": test_resets();
      "forwarded": begin
        test_forwarded();
        test_reset_edges();
      end
      "windows": begin
        run_case("windows", 1'b1);
        report_hreset_points();
      end
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    $display("%0d register reads and %0d writes timed", register_reads_timed, writes_timed);
    $display("adc_clk longest period %.3f ns, dds_clk longest period %.3f ns", adc_gap_max, dds_gap_max);
    if (forwarded_failures > 0)
      $display("%0d failures of the forwarded clock edges and of dds_ftw before dds_clk", forwarded_failures);
    finish_run();
  end

endmodule
