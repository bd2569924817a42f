============
Verification
============

The block is verified at its ports by one self-checking testbench, ``cmcu_tb`` in ``tb/cmcu_tb.sv``. It instantiates
``cmcu`` once as ``dut`` with its default parameters and reaches nothing inside it. Expected values come from the block
model ``model/cmcu_model.py``, which strings the unit models together (``model/measure.py``, ``model/kalman.py`` and
``model/ensemble.py``) and adds the staging bank, the commit timing and the status registers. ``model/make_cases.py``
writes the stimulus and the expected values into ``tests/cases/``. Run it again whenever a unit model changes:

.. code-block:: text

    python3 model/make_cases.py

It takes a few seconds. The sign-off command builds the bench with Verilator and runs it once for each entry of
``plusargs`` in ``design.json``, adding ``+period_ns``, which sets the ``mclk`` period. ``hclk`` runs at 20 ns except in
the ``holds`` run. ``+seed=N`` sets the random choices (reset instants, ``hclk`` phase, baseband data).

How the bench works
===================

The bench keeps its own copy of the epoch counter. The MCLK reset is released at the second ``mclk`` edge after
``mrst_n`` rises and the counter leaves 0 at the next edge, so absolute count 0 is epoch 0, count 0. Every run checks that
``adc_clk`` rises only at even counts and ``dds_clk`` only at multiples of 4, so a wrong assumption shows at once.

The ADC model launches a sample a few nanoseconds after each rising edge of ``adc_clk``. Sample s of a case is the one
that the block captures at the ``adc_clk`` edge where the absolute count reaches 2s. The DDS model captures ``dds_ftw``
at each rising edge of ``dds_clk`` and compares it with the model's word for that ``mclk_d4`` cycle.

The AHB master changes its inputs 1 ns after an ``hclk`` edge and samples 1 ns before the next, so it behaves the same
on RTL and netlists. Every transfer checks the two-cycle shape of an ERROR response and fails after 400 wait states.

Model-driven runs execute an operation list from ``NAME.ops.hex``. Each operation (write, write expecting ERROR, read
and compare, read expecting ERROR, a TEST pulse of a set number of ``hclk`` cycles, an ``irq`` check, a stuck-flag
check, the ``update_cycles`` figure) starts at the first ``hclk`` edge after a given epoch and count. The model placed it
there, so an operation that starts more than its slack late fails the run.

Case files
==========

=====================  =========================================================================================
File                   Content
=====================  =========================================================================================
``NAME.adc.hex``       one word per sample: bit 56 ``adc_valid``, channel c in bits 14c+13 to 14c
``NAME.ops.hex``       160-bit operations: code, epoch, count, slack, address, data, mask
``NAME.dds.hex``       the first compared ``mclk_d4`` cycle, then one 48-bit word per cycle
``staging_reset.hex``  address and reset value of every staging register
=====================  =========================================================================================

Every file starts with a comment line that names its generator. Each list ends with an all-ones word.

Checks in every run
===================

================================  ===============================================================================
Check                             Rule
================================  ===============================================================================
baseband bus                      ``bb_out`` equals ``bb_in`` two ``mclk`` cycles earlier, 0 while the MCLK side
                                  is in reset and for two cycles after it
forwarded clock periods           rising edge to rising edge never shorter than 2 and 4 ``mclk`` periods, every
                                  high and low phase at least one ``mclk`` period, from the first edge after
                                  ``mrst_n`` is released
forwarded clock phase             ``adc_clk`` rises at even counts, ``dds_clk`` at multiples of 4
``dds_ftw``                       changes only at a rising edge of ``dds_clk``
``scan_out``                      0 in functional mode
watchdog                          the run ends after 4 ms of simulated time with BENCH FAIL
================================  ===============================================================================

Runs
====

==============  =============================================================================  ================
Run             What it drives and checks                                                      Findings covered
==============  =============================================================================  ================
``workload``    every channel with a noisy beat note for 12 epochs. History words, Kalman      R6, R10
                state words through KRAM_A, log entries, snapshot registers and every
                ``dds_ftw`` word against the model. Prints ``FIGURE update_cycles N`` from
                UPDATE_CYCLES and fails above 320. It gives the activity for power. After the
                case every log and history word that it compared is read again, oldest first,
                so that each read follows an access to another entry, and must still match
                the model.

``ahb``         reset values of every register and staging register, read-back, 14 unmapped    R2, R8
                addresses, narrow and unaligned transfers, writes to read-only registers and
                windows, KRAM_B defaults, a commit with staging and COMMIT writes while
                pending, ``irq`` and W1C of IRQ_STATUS. Every KRAM_B read while the engine
                and the loads leave port B free must take 10 to 12 wait states, also as the
                first transfer after ``hresetn`` at 16 ``hclk`` phases. The run prints how
                often each count was seen.

``config``      staging writes and commits at counts 10, 200, 800, 1500, 1900 and 1980, and    R2
                commits of an unchanged set at 1990, 2030, 2047, 0 and 3. Writes while
                pending get ERROR and change nothing. History, KRAM_A and KRAM_B against
                the model, which applies a set from the epoch after its commit.
``phase``       channel 0 moves 1 LSB an epoch with no noise, so its innovations are a few     R7, R10, S1
                LSB; channel 1 jumps by a tenth of a cycle (jump flag, reinflation,
                IRQ_STATUS, ``irq``, W1C); channels 1 and 2 pass 2^31 through PHASE_OFFSET
``gaps``        ``adc_valid`` low for 100 samples in epoch 6 and for epochs 10 to 12. The      R9
                marked dumps skip their updates, no jump flag, no whole-cycle step. After
                a reset the run continues with the ``enables`` case: channel 1 is enabled
                three epochs after the others, disabled by a commit while a valid dump is
                pending, and enabled again. History words, CHANNEL_STATUS, Kalman state
                and log entries of every epoch are compared with the model, so the
                pending dump must be marked invalid and the channel must be seeded
                again. DDS_NOMINAL is 2^20 below the reset word, so the first ramp falls
                with a step of exactly -2^11.
``holds``       TEST pulses of 1, 2, 3, 5 and 9 ``mclk`` cycles on each divider, then          R5, S5, S6
                ``mclk_d2`` held for 2,048 cycles across a boundary. ``hclk`` runs at the
                ``mclk`` period, a quarter period late, so a pulse lasts a whole number of
                ``mclk`` cycles. Stuck flags against the longest period seen at the ports (9
                or more cycles must flag, 7 or less must not). History and Kalman state after
                the holds against the model. After a reset, with random valid samples on
                every channel, one-cycle HOLD_D2 pulses at counts 2038 to 2043 of every sixth
                epoch. Where ``adc_clk`` loses its boundary edge, every history word of the
                new epoch must be invalid. The run fails unless the sweep removes the edge
                once with ``adc_clk`` held high and once held low, and each pulse must follow
                a valid measurement.

``monitor``     ``mrst_n`` released in each ``mclk_d4`` phase and at a random point: no stuck  R4, S2
                flag. HOLD_D2 and then HOLD_D4 set before ``mrst_n`` is released: stuck flag
                and ``irq`` in the next snapshot, and gone after release and W1C.
``resets``      ``mrst_n`` alone during register traffic, ``hresetn`` alone during a window    R8, S3
                read, a write during the two-cycle ``hresetn`` extension (ignored), both
                resets at the minimum length from four random points, each followed by a
                transfer in the first permitted cycle. ``mrst_n`` at 24 points of a KRAM_B
                read (ERROR or the committed word, never a hang), then at 80 points 4 ns
                apart from the address phase of a KRAM_B read to past its end (ERROR or the
                default word, and both outcomes must occur), and at 20 points of a commit at
                the boundary (COMMIT_PENDING clears, a later commit works). ``hresetn`` at 17
                points from 8 cycles before to 56 cycles after a parameter load, with KRAM_B
                read back: reset values up to count 32, the committed set from count 42, the
                previous set before the load, never a mixture.

``forwarded``   the same six-epoch case after ``mrst_n`` released in each of the four          R1
                ``mclk`` phases, with the ADC launching 1 ns and 6.5 ns after ``adc_clk``;
                history words and every captured ``dds_ftw`` word against the model
==============  =============================================================================  ================

Reset lengths are the minimum of the Control section: 65.2 ns for ``mrst_n`` and both together, 60 ns for
``hresetn``.

Limits
======

The model covers a ``mclk_d4`` hold only in epochs before the first steering target, because a held edge changes the
ensemble's steering phase by the running ramp. The exact ``mclk_d2`` edges that a short hold removes are not modelled,
only their epoch, because those epochs are marked invalid and the CIC has forgotten them three dumps later.

The ensemble rule that leaves out a channel that was just seeded cannot be seen at the ports. A channel's
``kf_valid`` and ``kf_seeded`` are always equal, so a channel that was just seeded also had ``kf_valid`` at 0 in the
previous capture and is left out by that rule already. The ``enables`` case seeds channel 1 at a different epoch from
the others with the servo running, which is as close as the ports allow.

The clock gates of the CORDIC and of the Kalman datapath cannot be checked, because the gated clocks do not reach
the ports and the bench reaches nothing inside the block. Behind the CORDIC gate every register loads only while the
CORDIC runs. The Kalman engine goes idle only with its pipeline drained, and every accumulation starts with a load, so
nothing that the datapath takes in while the engine is idle is used. A gate that stays open therefore changes no
output.

After a reset the MCLK half of a window read waits for an idle request line before it accepts a request. With resets
of the minimum length the HCLK side withdraws an open request before the MCLK side leaves reset, so the wait can only
move the first read after a reset by one ``mclk`` cycle, and that read still takes 10 to 12 wait states.

A transfer in the two ``hclk`` cycles after ``hresetn`` rises gets OKAY and has no effect. The bench checks that, but
software cannot tell such a transfer from a completed one.
