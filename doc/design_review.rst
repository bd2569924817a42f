=============
Design review
=============

The plan was reviewed by reading it against the requirements, before design work began, and again later by a second reading.
Each row gives the failing case, its severity, the fix that the design carries, and the test or run that shows the fix.
The state column gives the result of that test or run on the design as it stands, and names the run.
Every bench run checks the block at its ports only, so a fix inside a unit is shown by its effect on the outputs.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 18 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - R1
     - The divided-clock ports had no clock at the boundary, so the DDS could not tell which ``mclk`` edge follows a settled
       ``dds_ftw``, and ``adc_data`` had the same fault against ``mclk_d2``.
     - high
     - ``mclk_d2`` and ``mclk_d4`` are forwarded on ``adc_clk`` and ``dds_clk``; the ADC and DDS ports are timed against them.
     - bench run ``forwarded``; sign-off ``sdc`` and ``slack`` on those ports at both corners
     - bench ``forwarded`` passes (run r07, sign-off ``bench``); no ADC or DDS port is among the routed timing misses of sign-off ``slack`` (run r07)
   * - R2
     - Configuration could change outside the commit: software writes to the Kalman RAM landed mid-update, and staging writes
       after a commit joined a set they were not committed with.
     - high
     - Software never writes the Kalman RAMs. Every parameter is a staging register copied by the MCLK side after a commit.
       Staging writes during a pending commit get ERROR. An assertion forbids a same-address port A read and port B write.
     - bench run ``config``: staging writes and commits in every epoch phase against the model
     - bench ``config`` passes (run r07, sign-off ``bench``)
   * - R3
     - The Kalman RAMs were never initialized, so the states were unknown after reset and ``dds_ftw`` became unknown.
     - high
     - After ``mrst_n`` the MCLK side writes reset values to every word of both Kalman RAMs before the engine may run.
     - four-state Icarus run from unknown memories (``make fourstate``); sign-off ``gatesim``
     - four-state run passes, 6,157 samples over three epochs with no unknown output (bb2610b); gate-level simulation passes every run but the two listed misses (run r07, sign-off ``gatesim``)
   * - R4
     - The divider monitor flagged a healthy ``mclk_d4`` after reset, because its first toggle came after the 8-cycle window.
     - high
     - Each watch is armed a fixed 32 ``mclk`` cycles after the MCLK reset releases (see S2 below).
     - bench run ``monitor``: ``mrst_n`` released in each ``mclk_d4`` phase and from a random start, no flag
     - bench ``monitor`` passes (run r07, sign-off ``bench``)
   * - R5
     - A self-test hold of 4k+1 cycles moved the divided phase against the epoch counter, so strobes were missed and
       ``dds_ftw`` froze.
     - high
     - The dividers follow the epoch counter's low bits. A hold freezes the divider output level while the counter runs on.
       Strobes into a divided domain last a whole divided period. A touched epoch gives an invalid measurement.
     - bench run ``holds``: holds of 1, 2, 3, 5 and 9 cycles, flags set, later epochs match the model
     - bench ``holds`` passes (run r07, sign-off ``bench``)
   * - R6
     - The ensemble divider could not finish 24 quotient bits in one ``mclk_d4`` cycle.
     - high
     - The divider is sequential. Epoch n's result is computed during epoch n+1 and takes effect at a fixed boundary.
     - slow-corner timing of ``mclk_d4`` paths at placement; bench compares the DDS target with the model
     - bench passes (run r07, sign-off ``bench``); placed ``mclk_d4`` WNS +0.06 ns (run r07); after routing ``mclk_d4`` paths are among the 803 slow-corner setup misses, open
   * - R7
     - Saturating phase words made a false jump when the phase passed 2^31, and averaging absolute phases near the wrap gave a
       half-range step of the timescale.
     - high
     - Phase words are modular 32-bit, the innovation is a modular difference, and the timescale advances by phase changes
       (see S1 below).
     - model run across the wrap; bench run ``phase`` starting near 2^31 through ``PHASE_OFFSET``
     - bench ``phase`` passes (run r07, sign-off ``bench``); the Kalman model's own test across the wrap passes
   * - R8
     - A reset of one side during an AHB memory access gave stale data or held ``hreadyout`` low until ``hresetn``.
     - high
     - The AHB response logic is reset by ``hresetn`` only. Each reset reaches the other side through a synchronizer. An open
       MCLK-window transfer ends with ERROR when the MCLK reset is seen.
     - bench run ``resets``: ``mrst_n`` at 24 points of a KRAM_B window read and 20 points of a commit, then an access right after
       release; bench run ``windows``: ``hresetn`` in the address phase, each wait state and the data phase of reads of every
       window, then a read of another word
     - bench ``resets`` and ``windows`` pass on the RTL (sign-off ``bench`` at b13d994, after change C1); the r07 gate-level
       netlists carry the frozen RTL and still fail ``windows`` (run r07, sign-off ``gatesim``)
   * - R9
     - An invalid sample spoiled three CIC dumps, but only the first was marked.
     - medium
     - The invalid mark is carried into the next two dumps. The unwrap keeps its reference for an invalid dump, and the history
       word is marked.
     - bench run ``gaps``: ``adc_valid`` low for 100 samples and for three whole epochs, run on for five epochs after the
       measurements return, no jump flag in any epoch
     - open: bench ``gaps`` passes (sign-off ``bench`` at ccc8721) with the two changes of A1 below, with no jump flag in
       any epoch and the marked dumps, the unwrap and the history words right; but a gap that starts in the epoch after
       seeding or after a jump is not carried (Kalman engine, section Gaps), so an ``adc_valid`` dropout there still
       raises a jump flag, and the run watches only five epochs after the measurements return
   * - R10
     - 24-bit multiplier operands could not carry 32-bit words, so a small innovation read as zero.
     - medium
     - A 32-bit addend enters the carry-propagate stage beside the product.
     - bench case with 1-LSB innovations, bit-exact against the model; ``update_cycles`` at most 320
     - bench ``phase`` passes, ``update_cycles`` 119 (run r07, sign-off ``bench``)
   * - R11
     - The SRAM read margin at the slow corner was smaller than the permitted skew.
     - medium
     - Each SRAM is clocked 0.1 to 0.4 ns before its pin-edge registers, and the clock report gives that difference.
     - sign-off setup on every SRAM output and hold on every SRAM input at both corners; clock report
     - run r07: leads within the window on 6 of 8 SRAM clock pins at the slow corner and 5 of 8 at the fast corner;
       ``u_kram_b`` A_CLK 0.453 ns and ``u_log`` 0.435 ns at the slow corner, ``u_hist[2]`` 0.032 ns and ``u_kram_b`` 0.044 ns
       at the fast corner (open)
   * - R12
     - The divided-clock insertion had no room for a clock gate and a long trunk.
     - medium
     - No clock gate on ``mclk_d2``; phasemeters and dividers at the south centre; Kalman RAMs at the north centre.
     - post-CTS clock report: insertion per domain and crossing skew at both corners
     - run r07: insertion at most 2.13 ns (``mclk``), 1.91 ns and 2.09 ns (divided) and crossing skews at most 0.296 ns at
       the slow corner, met; ``mclk`` skew 0.649 ns at the slow corner (open)

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 18 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - S1
     - A timescale formed as the weighted mean of wrapped phase differences against a reference channel steps by a quarter of the
       phase range when one channel's difference wraps, with no clock fault.
     - high
     - The timescale advances each epoch by the weighted mean of the channels' wrapped phase changes since the previous epoch.
       A channel that is being seeded or has just jumped is left out.
     - bench run ``phase``: two channels pass 2^31, every ``dds_ftw`` word against the model
     - bench ``phase`` passes (run r07, sign-off ``bench``): channels 1 and 2 pass 2^31 and every ``dds_ftw`` word matches the model
   * - S2
     - A divided clock that is dead from reset was never flagged, because its watch waited for a first toggle.
     - high
     - Each watch is armed 32 ``mclk`` cycles after the MCLK reset releases.
     - bench run ``monitor``: ``TEST.HOLD_D4`` set before ``mrst_n`` releases, flag and ``irq`` expected
     - bench ``monitor`` passes (run r07, sign-off ``bench``)
   * - S3
     - ``hresetn`` during a commit load left a mixture of new, reset and old parameters active.
     - high
     - If the MCLK view of ``hresetn`` asserts during a load or within 4 ``mclk`` cycles after it, the reset values are loaded into
       the whole active configuration before the engine may start.
     - bench run ``resets``: ``hresetn`` during the load, reset values read back through the ``KRAM_B`` window
     - bench ``resets`` passes (run r07, sign-off ``bench``)
   * - S4
     - Scan capture with the dividers bypassed was timed in neither mode, so hold on short ``mclk_d2`` to ``mclk`` paths was not
       repaired for it.
     - high
     - The ``shift`` constraints leave ``scan_en`` free, so shift and capture paths are both timed at 40 ns with the dividers bypassed,
       and the flow repairs with ``scan_en`` free, so the shift paths get hold repair at the functional clocks.
     - sign-off ``slack`` in mode ``shift`` at both corners
     - run r07: shift setup and removal met at every corner; shift hold misses by up to 0.056 ns from ``scan_in[4]``,
       because the flow repairs hold in the functional mode only (open)
   * - S5
     - Holding ``mclk_d2`` for a self-test stopped the NCO, so every measured phase moved by the NCO's missed advance.
     - medium
     - The NCO phase accumulator runs on ``mclk`` and advances every second cycle by the epoch counter, also during a hold.
     - bench run ``holds``: ``mclk_d2`` held for one epoch, no false jump afterwards
     - bench ``holds`` passes (run r07, sign-off ``bench``)
   * - S6
     - Releasing the ``mclk_d4`` hold one cycle after the normal rising edge made a 24.4 ns period against 32.584 ns sign-off.
     - high
     - A hold releases only in an ``mclk`` cycle in which the counter gives the divider a low next value.
     - every bench run: ``dds_clk`` and ``adc_clk`` periods measured at the ports, around every release in ``holds``
     - every bench run checks the forwarded clock periods at the ports, and ``holds`` passes (run r07, sign-off ``bench``)

Changes after the freeze
========================

Each row is an RTL change made after the freeze at a3d74fd, with the failing run or timing miss that called for it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 18 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - C1
     - A window read held by the Kalman RAM initialization or a parameter load and cut by ``hresetn`` was answered after
       the bus had left reset, and the next read returned its word (bench ``windows`` at 8062142).
     - high
     - The MCLK half marks a read whose request falls before the unit answers, drops its word whenever the answer comes,
       and then serves the request raised since. No crossing register is added.
     - bench run ``windows``: ``hresetn`` in a KRAM_B read during the RAM initialization in epoch 0, then a read of
       another word
     - bench ``windows`` passes (sign-off ``bench`` at 81408e2 and b13d994); not yet run on a netlist
   * - C2
     - ``hrdata`` missed its output budget by 0.45 ns at the slow corner (run r07, sign-off ``slack``), from the read
       select register through the register read multiplexer (about 8.8 ns) to the port.
     - high
     - The multiplexer output is registered in a wait state, and that register drives ``hrdata`` with no logic after
       it, so a register read takes exactly one wait state. Window reads and ERROR responses keep their form.
     - sign-off ``slack`` on ``hrdata`` after routing; every bench run reads registers through the new wait state
     - bench passes but the listed miss ``gaps`` (sign-off ``bench`` at b13d994); each ``hrdata`` bit is a flop
       output in the synthesized netlist; no layout yet, so the routed figure is open
   * - A1
     - Bench run ``gaps``: a normalizing operation loads P_i0 << 16 with a rounding constant of up to 2^25, which wraps the
       48-bit accumulator for a word of 2^31 - 2^9 or more. After a gap P00 reaches its clamp, n0 and K0 come out near
       -2^22 and -2, and the covariance is cleared, so every channel flagged a jump in epoch 19.
     - high
     - The MAC holds the addend of the normalizing operations at 2^31 - 2^9 - 1 before the shift (ROM bit ``clamp``, a
       compare on bits 31 to 9 in multiplier stage 2), so the largest sum is 2^47 - 2^16. The recurrence stays at 6 cycles.
       The specification derives the bound and gives the longest gap carried per update count. REINF_PHASE resets to
       0x0100_0000 instead of 0x1000_0000 (staging and Kalman RAM reset constants), so the frequency variance after the
       first update is about 4,037 instead of 52,432 (LSB/epoch)^2 and a channel carries a gap of 10 epochs instead of 2
       from its first update on. The acquisition range after seeding narrows from about 4,600 to 4,100 LSB per epoch.
     - bench run ``gaps``, bit-exact against the model; ``python3 model/kalman.py gaps`` and ``selftest``
     - closed: the accumulator no longer wraps (sign-off ``bench`` at ca3a3d7), and with the new REINF_PHASE reset value
       ``gaps`` passes with no jump flag (sign-off ``bench`` at ccc8721, 13 of 14 items, only ``windows`` failing);
       synthesis 12,094 cells in ``u_kalman`` with the clamp against 12,065 before, not repeated for the reset value

   * - T1
     - The worst setup paths after routing run from the Kalman operand select through multiplier stage 1 into its
       partial product registers: about 10.7 ns of data path in the 8.146 ns cycle at global routing of run r08
       (-3.87 ns), where the 24 x 6 products each end in a carry-propagate adder after the SRAM read and the operand
       multiplexer.
     - high
     - Stage 1 keeps each partial product as a sum and a carry vector from three levels of 3:2 compressors on
       offset-binary rows, and stage 2 adds the eight vectors and one constant (Kalman engine specification, MAC
       pipeline). The product word, the pipeline depth and the recurrence are unchanged.
     - 20,000,000 random and corner-value cycles of the new ``cmcu_mac`` against the previous one in Verilator, with
       the result, the positive flag and the stage 2 product register compared in every cycle (a one-off run, not
       kept as a project check); the bench; placed and routed timing of run r09
     - closed at placement and routing: no MAC register among the 40 worst endpoints of r09's placement, and r09's
       routed block at -0.64 ns (r07 -2.42 ns) on other paths; bench 14 of 14, coverage and mutants pass (sign-off at
       4a9a8c4); sign-off has not timed a layout of it

Each change was read once against the specification by a reader who had no part in it.

C1 and C2 were read against the interface specification with directed Verilator simulations of the AHB slave and the
crossing unit. ``hresetn`` was applied in every ``hclk`` cycle of a window read, at unit delays of 0 to 257 ``mclk``
cycles and at eight ``mclk`` phase offsets, and with one extra flop on either synchronizer of the window handshake.
No functional error and no AHB-Lite violation was found. Register reads took exactly one wait state and writes none,
ERROR responses kept two cycles, and ``hrdata`` was 0 outside a read data phase. The reading found that the bench did
not yet count wait states, which every run now does, and that the interface specification did not say that a read
after a cut read waits for the cut one, which it now does. The same harness on the frozen RTL returned the cut read's
word, so it can tell the two apart.

T1 was read against the Kalman engine specification (MAC pipeline). Each chunk's sum and carry vectors were compared
with a * c plus the chunk's offset for every 24-bit a and 6-bit c in all four chunk positions (2^32 checks in Verilator,
on the RTL and on the netlist that Yosys elaborates), stage 2 was proved by Yosys ``sat`` to give the eight vectors'
weighted sum plus the constant modulo 2^48 for any register contents, and 300,000 cycles in Icarus compared the new and
previous pipelines. No difference was found, and the reset values and the constant were confirmed. A formal proof of
stage 1 against a multiplier did not finish in 60 s and was left to the exhaustive comparison. The reading found the
row identity written wrongly in the specification and the RTL comment (a * b_j = U_j - 2^23, corrected) and that stage
1 now holds 220 registers where it held 123, so the unit's flop count in Size and the chain lengths in Scan change.

A1 was read against the Kalman engine specification, with the model and an Icarus simulation of the Kalman unit with
the kit's SRAM models over 80 epochs, which matched the model bit for bit and exercised the clamp. The clamp compare,
its ROM bit, its timing through the pipeline and the bound were found correct, and the recurrence unchanged. The
reading found three faults of the tuning that stay open: a gap that starts in the epoch after seeding or after a jump
is not carried, so R9 is not met there; a standard more than about 4,100 LSB per epoch off is flagged in every epoch
and never acquired, where the old REINF_PHASE acquired up to about 4,500; and the bench's ``gaps`` run ends five epochs
after the measurements return, too soon to show the late jumps that the Gaps section describes. Release 1.3 mends the
second, since a channel now always leaves the jump state (Kalman engine, Re-acquisition); the first and third stay
open. The clamp's timing has not been measured on a layout.
