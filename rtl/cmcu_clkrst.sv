// Clocks, resets and divider monitor

module cmcu_clkrst (
  input  logic        mclk,
  input  logic        mrst_n,
  input  logic        test_mode,
  input  logic        hold_d2,
  input  logic        hold_d4,
  output logic        mclk_d2,
  output logic        mclk_d4,
  output logic        adc_clk,
  output logic        dds_clk,
  output logic        rst_m_n,
  output logic        rst_d2_n,
  output logic        rst_d4_n,
  output logic [10:0] epoch_count,
  output logic [31:0] epoch_number,
  output logic        stuck_d2,
  output logic        stuck_d4,
  output logic        epoch_disturbed,
  output logic        cic_dump,
  output logic        handoff,
  output logic        dump_ready,
  output logic        rst_ftw_n
);

  localparam int ArmCycles = 32;
  localparam int QuietLimit = 8;
  localparam logic [10:0] TailStart = 11'd2040;

  logic [10:0] count_q;
  logic [31:0] number_q;
  logic        run_meta_q;
  logic        run_q;
  logic        run_last_q;
  logic [1:0]  phase_q;
  logic        hold_d2_q;
  logic        hold_d4_q;
  logic        d2_q;
  logic        d4_q;
  logic        d4_held_q;
  logic        d4_holding;
  logic        d2_next;
  logic        d4_next;
  logic        d4_release_slot;
  logic        d2_level;
  logic        d2_rise;
  logic        ftw_run_q;
  logic        toggle_d2_q;
  logic        toggle_d4_q;
  logic [1:0]  toggle_sync;
  logic [1:0]  toggle_seen_q;
  logic [1:0]  toggle_change;
  logic [5:0]  arm_count_q;
  logic        armed;
  logic [3:0]  quiet_d2_q;
  logic [3:0]  quiet_d4_q;
  logic        disturb_event;
  logic        disturbed_q;
  logic        tail_q;
  logic        cic_dump_q;
  logic        handoff_q;
  logic        dumped_q;
  logic [1:0]  comb_edges_q;

  // Reset the mclk domain
  cmcu_rstsync u_rst_m (
    .clk       (mclk),
    .rst_in_n  (mrst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_m_n)
  );

  // Count the epoch
  always_ff @(posedge mclk or negedge rst_m_n) begin
    if (!rst_m_n) begin
      count_q  <= '0;
      number_q <= '0;
    end else begin
      count_q <= count_q + 11'd1;
      if (count_q == 11'd2047) begin
        number_q <= number_q + 32'd1;
      end
    end
  end

  assign epoch_count  = count_q;
  assign epoch_number = number_q;

  // Signals sampled by a divided clock change only at edges that are not its rising edges (the count becomes odd),
  // so a zero-delay simulation, where the divided edge follows the mclk update, samples what silicon samples.
  always_ff @(posedge mclk or negedge rst_m_n) begin
    if (!rst_m_n) begin
      cic_dump_q <= 1'b0;
      handoff_q  <= 1'b0;
    end else if (!count_q[0]) begin
      cic_dump_q <= (count_q == 11'd2046);
      handoff_q  <= (count_q == 11'd2044) | (count_q == 11'd2046);
    end
  end

  assign cic_dump = cic_dump_q;
  assign handoff  = handoff_q;

  // Bring the reset to the dividers at mclk edges
  // The divider registers have no asynchronous reset, and nothing that they decode is cleared by rst_m_n. The
  // assertion of mrst_n can then neither cut a phase of a forwarded clock nor move a divider input between edges.
  always_ff @(posedge mclk) begin
    run_meta_q <= rst_m_n;
    run_q      <= run_meta_q;
    run_last_q <= run_q;
  end

  // Follow the two low bits of the count, which is 2 when run_q rises
  always_ff @(posedge mclk) begin
    if (!run_q) begin
      phase_q <= 2'd2;
    end else begin
      phase_q <= phase_q + 2'd1;
    end
  end

  // Retime the holds, because rst_m_n clears their synchronizer
  always_ff @(posedge mclk) begin
    hold_d2_q <= hold_d2;
    hold_d4_q <= hold_d4;
  end

  // Decode divider next values from the phase
  assign d2_next         = phase_q[0];
  assign d4_next         = (phase_q == 2'b11) | (phase_q == 2'b00);
  assign d4_release_slot = (phase_q == 2'b01);

  // The mclk_d4 hold ends only at a count of 1 mod 4, so the low phase after it lasts two cycles.
  assign d4_holding = hold_d4_q | (d4_held_q & ~d4_release_slot);

  // Divide, or rest high in reset
  // In reset mclk_d2 rises at once, and mclk_d4 keeps its level for one more edge, so that a low phase already
  // begun lasts its two cycles before the rise. After the reset both leave their rest like the end of a hold.
  assign d2_level = !run_q ? 1'b1 : (hold_d2_q ? d2_q : d2_next);
  assign d2_rise  = d2_level & ~d2_q;

  always_ff @(posedge mclk) begin
    d2_q <= d2_level;
    if (!run_q) begin
      d4_q      <= d4_q | ~run_last_q;
      d4_held_q <= 1'b1;
    end else begin
      d4_held_q <= d4_holding;
      if (!d4_holding) begin
        d4_q <= d4_next;
      end
    end
  end

  // Reset dds_ftw only while dds_clk rests high, so that no rising edge of it follows within the output budget
  always_ff @(posedge mclk) begin
    ftw_run_q <= run_q | run_last_q | ~d4_q;
  end

  assign rst_ftw_n = test_mode ? rst_m_n : ftw_run_q;

  // Bypass the dividers in test mode
  cmcu_clkmux u_mux_d2 (
    .clk_func  (d2_q),
    .clk_test  (mclk),
    .test_mode (test_mode),
    .clk_out   (mclk_d2)
  );

  cmcu_clkmux u_mux_d4 (
    .clk_func  (d4_q),
    .clk_test  (mclk),
    .test_mode (test_mode),
    .clk_out   (mclk_d4)
  );

  assign adc_clk = mclk_d2;
  assign dds_clk = mclk_d4;

  // Reset the divided domains
  cmcu_rstsync u_rst_d2 (
    .clk       (mclk_d2),
    .rst_in_n  (mrst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_d2_n)
  );

  cmcu_rstsync u_rst_d4 (
    .clk       (mclk_d4),
    .rst_in_n  (mrst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_d4_n)
  );

  // Toggle once per divided cycle
  always_ff @(posedge mclk_d2 or negedge rst_d2_n) begin
    if (!rst_d2_n) begin
      toggle_d2_q <= 1'b0;
    end else begin
      toggle_d2_q <= ~toggle_d2_q;
    end
  end

  always_ff @(posedge mclk_d4 or negedge rst_d4_n) begin
    if (!rst_d4_n) begin
      toggle_d4_q <= 1'b0;
    end else begin
      toggle_d4_q <= ~toggle_d4_q;
    end
  end

  // Watch the toggles from mclk
  cmcu_sync #(.WIDTH(2)) u_sync_toggle (
    .clk   (mclk),
    .rst_n (rst_m_n),
    .d     ({toggle_d4_q, toggle_d2_q}),
    .q     (toggle_sync)
  );

  always_ff @(posedge mclk or negedge rst_m_n) begin
    if (!rst_m_n) begin
      toggle_seen_q <= '0;
    end else begin
      toggle_seen_q <= toggle_sync;
    end
  end

  assign toggle_change = toggle_sync ^ toggle_seen_q;

  // Arm both watches a fixed time after the mclk reset, so a clock dead from reset is still caught.
  always_ff @(posedge mclk or negedge rst_m_n) begin
    if (!rst_m_n) begin
      arm_count_q <= '0;
    end else if (!armed) begin
      arm_count_q <= arm_count_q + 6'd1;
    end
  end

  assign armed = (arm_count_q == 6'(ArmCycles));

  // Count quiet cycles
  always_ff @(posedge mclk or negedge rst_m_n) begin
    if (!rst_m_n) begin
      quiet_d2_q <= '0;
      quiet_d4_q <= '0;
    end else begin
      if (!armed || toggle_change[0]) begin
        quiet_d2_q <= '0;
      end else if (quiet_d2_q != 4'hf) begin
        quiet_d2_q <= quiet_d2_q + 4'd1;
      end
      if (!armed || toggle_change[1]) begin
        quiet_d4_q <= '0;
      end else if (quiet_d4_q != 4'hf) begin
        quiet_d4_q <= quiet_d4_q + 4'd1;
      end
    end
  end

  assign stuck_d2 = (quiet_d2_q >= 4'(QuietLimit));
  assign stuck_d4 = (quiet_d4_q >= 4'(QuietLimit));

  // Mark disturbed epochs
  assign disturb_event = hold_d2_q | hold_d4_q | d4_held_q | stuck_d2 | stuck_d4;

  // Carry events from the last cycles into the next epoch too, because a hold there can move the boundary dump.
  // The flag rolls over at the edge after the boundary, so the dump at the boundary samples a settled value.
  always_ff @(posedge mclk or negedge rst_m_n) begin
    if (!rst_m_n) begin
      disturbed_q <= 1'b1;
      tail_q      <= 1'b0;
    end else if (count_q == 11'd2047) begin
      tail_q      <= tail_q | disturb_event;
    end else if (count_q == 11'd0) begin
      disturbed_q <= disturb_event | tail_q;
      tail_q      <= 1'b0;
    end else begin
      disturbed_q <= disturbed_q | disturb_event;
      if (count_q >= TailStart) begin
        tail_q <= tail_q | disturb_event;
      end
    end
  end

  // Count the mclk_d2 edges from the boundary dump
  // The phasemeters change their words at the third edge after the dump. A hold can delay that edge past the
  // CORDIC's loads, or remove the dump itself, and until then the words are the previous epoch's.
  always_ff @(posedge mclk or negedge rst_m_n) begin
    if (!rst_m_n) begin
      dumped_q     <= 1'b0;
      comb_edges_q <= '0;
    end else if (count_q == 11'd2047) begin
      dumped_q     <= d2_rise;
      comb_edges_q <= '0;
    end else if (d2_rise && comb_edges_q != 2'd3) begin
      comb_edges_q <= comb_edges_q + 2'd1;
    end
  end

  assign dump_ready = dumped_q & (comb_edges_q == 2'd3);

  assign epoch_disturbed = disturbed_q;

endmodule
