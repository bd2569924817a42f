============
Verification
============

The block is verified at its ports by one self-checking testbench, ``cmcu_tb`` in ``tb/cmcu_tb.sv``. It instantiates
``cmcu`` once as ``dut`` with its default parameters and reaches nothing inside it. Expected values come from the block
model ``model/cmcu_model.py``, which strings the unit models together (``model/measure.py``, ``model/kalman.py`` and
``model/ensemble.py``) and adds the staging bank, the commit timing, the status registers and the window reads.
``model/make_cases.py`` writes the stimulus and the expected values into ``tests/cases/``. Run it again whenever a unit
model changes:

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
on RTL and netlists. It holds every address phase until ``hreadyout`` is high. Every transfer checks the two-cycle
shape of an ERROR response and fails after 400 wait states. Every register read that ends with OKAY must take exactly
one wait state and every OKAY write none, as the interface specification states (AHB-Lite transfers). Each run prints
how many register reads and writes it timed.

Model-driven runs execute an operation list from ``NAME.ops.hex``. Each operation (write, write expecting ERROR, read
and compare, read expecting ERROR, a TEST pulse of a set number of ``hclk`` cycles, an ``irq`` check, a stuck-flag
check, the ``update_cycles`` figure, a window read cut by ``hresetn`` in a given ``hclk`` cycle, a window read that must
take 10 to 12 wait states) starts at the first ``hclk`` edge after a given epoch and count. The model placed it there,
so an operation that starts more than its slack late fails the run. The model gives the word of every window read
(``window_word``) and the outcome of a read cut by ``hresetn`` (``hreset_window_read``).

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

Every file starts with a comment line that names its generator. Each list ends with an all-ones word. The bench
holds up to 131,072 samples, 65,536 DDS words and 4,096 operations of a case, which is room for 128 epochs. The
longest case, ``gap_limits``, takes 75 epochs (76,801 samples).

Checks in every run
===================

================================  ===============================================================================
Check                             Rule
================================  ===============================================================================
baseband bus                      ``bb_out`` equals ``bb_in`` two ``mclk`` cycles earlier, 0 while the MCLK side
                                  is in reset and for two cycles after it
forwarded clock periods           rising edge to rising edge never shorter than 2 and 4 ``mclk`` periods while
                                  ``mrst_n`` is high
forwarded clock edges             from the first release of ``mrst_n`` on, also while it asserts and releases,
                                  every edge of ``adc_clk`` and ``dds_clk`` lies in the time step of a rising
                                  ``mclk`` edge, and no high or low phase is shorter than one ``mclk`` period for
                                  ``adc_clk`` and two for ``dds_clk``
forwarded clock phase             ``adc_clk`` rises at even counts, ``dds_clk`` at multiples of 4
``dds_ftw``                       changes only at a rising edge of ``dds_clk`` while the MCLK side is out of
                                  reset. From the first release of ``mrst_n`` on it is settled 16.292 ns (its
                                  output budget, half the ``mclk_d4`` period) before every rising edge of
                                  ``dds_clk``, and never changes in the time step of a ``dds_clk`` edge that lies
                                  off the ``mclk`` edges
``scan_out``                      0 in functional mode
watchdog                          the run ends after 4 ms of simulated time with BENCH FAIL
================================  ===============================================================================

A zero-delay simulation puts the words launched by an edge in the time step of the edge, so a change in the time step
of an edge on the ``mclk`` grid counts as launched by it. The edge and ``dds_ftw`` checks fail at every reset when
they fail at all, so a run prints only their first 12 failures and counts the rest.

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
                often each count was seen. Twelve back-to-back transfers, each address phase
                driven in the data phase before it: a read right after a write to the same
                register must return the new word, and writes queued behind a register read
                and a KRAM_B read are taken once, with the wait states of every transfer
                checked. Last, with HOLD_D2 set so that every snapshot carries STUCK_D2,
                EPOCH is read back to back across eight snapshots. Where the first read that
                returns the new epoch has its address phase at edge t, ``irq`` must be low
                after edge t - 1 and high after edge t + 1, so that IRQ_STATUS takes the bit
                with the snapshot registers. Half of these snapshots are met one cycle later,
                so that both edges that can make the snapshot visible occur. In two more
                snapshots a W1C of STUCK_D2 in every cycle across the snapshot must still
                raise ``irq`` for a cycle.

``config``      staging writes and commits at counts 10, 200, 800, 1500, 1900 and 1980, and    R2
                commits of an unchanged set at 1990, 2030, 2047, 0 and 3. Writes while
                pending get ERROR and change nothing. History, KRAM_A and KRAM_B against
                the model, which applies a set from the epoch after its commit.
``phase``       channel 0 moves 1 LSB an epoch with no noise, so its innovations are a few     R7, R10, S1
                LSB; channel 1 jumps by a tenth of a cycle (jump flag, reinflation,
                IRQ_STATUS, ``irq``, W1C); channels 1 and 2 pass 2^31 through PHASE_OFFSET.
                After a reset, clean beat notes of 400 to 1,900 LSB an epoch on all channels,
                and from epoch 21 PHASE_OFFSET commits that step channel 1 by -164, -4,094,
                -4,132 and -170 LSB in four epochs and channel 2 by the same parts upward.
                The jump flags of every epoch are read from IRQ_STATUS. Channel 0 must never
                be flagged, channels 1 and 2 at least once in the step epochs and never from
                the third epoch after the last part to epoch 34, and at the end ``kf_freq``
                (KRAM_A) must be within 16 LSB an epoch of every beat note.
``gaps``        ``adc_valid`` low for 100 samples in epoch 6 and for epochs 10 to 12, over     R9
                22 epochs. The marked dumps skip their updates and no whole-cycle step
                appears. IRQ_STATUS is read in every epoch and must never show a jump,
                because a gap is no clock fault. The model flags no jump in the case
                either. After a reset the run continues with the ``enables`` case:
                channel 1 is enabled three epochs after the others, disabled by a commit
                while a valid dump is pending, and enabled again. History words,
                CHANNEL_STATUS, Kalman state and log entries of every epoch are compared
                with the model, so the pending dump must be marked invalid and the
                channel must be seeded again. DDS_NOMINAL is 2^20 below the reset word,
                so the first ramp falls with a step of exactly -2^11. Last comes the
                ``gap_limits`` case over 75 epochs. Channel 0, seeded in epoch 5, has
                had exactly 18 updates when ``adc_valid`` falls for epochs 23 to 28,
                which makes the 9 measurements of epochs 24 to 32 invalid. That is the
                longest gap carried after 18 updates and the shortest limit for any
                count from 2 on, so channel 0 must flag no jump to the end of the case.
                Channel 2, enabled in epoch 16, meets the same gap after 2 updates.
                Channel 1 is enabled by a commit in epoch 33 and seeded 5 epochs later.
                It has had exactly one update when ``adc_valid`` falls for epochs 39 to
                46, which makes the 11 measurements of epochs 40 to 50 invalid. That is
                one epoch more than it carries, and P00 reaches its clamp. Its jump must
                be flagged within 20 epochs of the end of the gap, as the specification
                allows. The model flags it in epoch 63 and again in epochs 68 and 73.
                Channels 0 and 2 meet the second gap after 25 and 9 updates and must
                flag no jump. The generator refuses to write the case unless the model
                meets these counts and flags no other channel. IRQ_STATUS and ``irq`` in
                every epoch, history and Kalman state are compared with the model.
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
                a valid measurement. Then, after a reset, clean beat notes on all channels,
                and HOLD_D2 written at counts 2042 to 2047 of every fifth epoch from epoch 8
                and cleared at a random count from 100 to 160 of the next, so that the hold
                stops ``mclk_d2`` after the boundary dump and before the phasemeters put it
                out. Every valid history word must lie within 16 LSB of its beat note,
                counted from the last valid word, the held epoch's own dump and the two after
                it must be invalid, no jump may be flagged, and ``kf_freq`` must end within
                16 LSB an epoch of the beat note. The run fails unless some hold delays the
                third ``adc_clk`` rise of its epoch past count 32. Last, with the clocks
                locked, four window reads at rest, the first after ``hresetn`` and the first
                after ``mrst_n`` must all take the same number of wait states (16).

``monitor``     ``mrst_n`` released in each ``mclk_d4`` phase and at a random point: no stuck  R4, S2
                flag. HOLD_D2 and then HOLD_D4 set before ``mrst_n`` is released: stuck flag
                and ``irq`` in the next snapshot, and gone after release and W1C.
``resets``      ``mrst_n`` alone during register traffic, ``hresetn`` alone during a window    R8, S3
                read, eight times ``hresetn`` released just after an ``hclk`` edge and then a
                write, a read of the same register and a read of ID back to back from the
                next edge, on IRQ_ENABLE and NCO_FTW in turn: the first address phase is
                taken at that edge, each transfer takes effect and each read returns its
                register, with wait states allowed. Both resets at the minimum length from
                four random points, each followed by a transfer two ``hclk`` edges after the
                release. ``mrst_n`` at 24 points of a KRAM_B read (ERROR or the committed
                word, never a hang), then at 80 points 4 ns apart from the address phase of a
                KRAM_B read to past its end (ERROR or the default word, and both outcomes
                must occur), and at 20 points of a commit at the boundary (COMMIT_PENDING
                clears, a later commit works). ``hresetn`` at 17 points from 8 cycles before
                to 56 cycles after a parameter load, with KRAM_B read back: reset values up
                to count 32, the committed set from count 42, the previous set before the
                load, never a mixture. Last, STATUS read back to back, alone or between reads
                of the snapshot registers, while ``mrst_n`` asserts at eight points 5 ns
                apart: from the first read that shows MCLK_IN_RESET on, KRAM_READY, DDS_VALID
                and every snapshot register must read 0.

``forwarded``   the same six-epoch case after ``mrst_n`` released in each of the four          R1
                ``mclk`` phases, with the ADC launching 1 ns and 6.5 ns after ``adc_clk``;
                history words and every captured ``dds_ftw`` word against the model. Last,
                ``mrst_n`` asserted inside an ``mclk`` cycle in each of the four cycles of
                the ``mclk_d4`` period, twice, with ``dds_ftw`` moving to a committed
                DDS_NOMINAL, and released inside a later cycle. The edge and ``dds_ftw``
                checks of every run judge both. The run fails unless some assertion met
                ``adc_clk`` low, ``dds_clk`` low and ``dds_ftw`` away from its reset word.
``windows``     ``hresetn`` inside window reads of each window, 10 ns into the hclk cycle      R8
                0 to 13 after the address phase, from epoch 6 on with the units at rest
                (counts 1,100 to 1,940). The read must be lost, the bus idle during the
                reset, the next read of another word must return the model's word in 10
                to 12 wait states, and the staging bank must be back at its reset values.
                A read that completed before the reset must carry the model's word. The
                run fails unless the resets met the address phase, wait states 1 to 10
                and the data phase. In epoch 0 one more read, which waits for the Kalman
                RAM initialization, meets ``hresetn``, so that the MCLK side still holds
                it when the next read starts. That next read must return its own word.
                At the end of epoch 0 a KRAM_B read reaches the unit at count 3 to 6 of
                the parameter load that a commit of the reset values starts, and
                ``hresetn`` meets it 5 ``hclk`` cycles after its address phase. The MCLK
                view of the reset arrives while the load runs and starts a second load of
                the reset values. The unit answers the read near count 30, after the bus
                has left reset and the next read, of KRAM_B word 37, has raised its
                request. That read must return the default word 0x01000000 and not word
                22. The case commits its working set only in epoch 1, so the two loads
                change nothing.
==============  =============================================================================  ================

Reset lengths are the minimum of the Control section: 65.2 ns for ``mrst_n`` and both together, 60 ns for
``hresetn``.

Misses
======

Two runs failed after the RTL freeze and were fixed in the RTL. The checks added later for six defects of the RTL of
4a9a8c4 fail on that RTL in seven runs, as listed in section Checks seen to fail.

The ``gaps`` run failed until two changes after the RTL freeze. The MAC holds the addend of the normalizing operations
at 2^31 - 2^9 - 1, so they no longer wrap the accumulator (specification, Kalman engine, section Accumulator range).
REINF_PHASE then still reset to 0x1000_0000, which left a frequency variance of about 52,432 (LSB/epoch)^2 after the
first update, and a channel carried a gap of only 2 epochs at that point. The case's first gap made the measurements of
epochs 7 to 9 invalid one update after seeding, the prediction for epoch 10 took P00 to its clamp, and channel 2
flagged a jump in epoch 19. REINF_PHASE now resets to 0x0100_0000, which leaves about 4,037 (LSB/epoch)^2, so a
channel carries a gap of 10 epochs from the first update on (specification, Kalman engine, section Gaps). The run
passes, and the model flags no jump in the ``gaps`` case.

The ``windows`` run failed on the frozen RTL of a3d74fd. After ``hresetn`` in a KRAM_B read that waits for the Kalman
RAM initialization (epoch 0, count 8), the next read, of KRAM_B word 4, returned 0x00004000, the word of the read that
was cut, instead of 0x00040000. The MCLK half dropped the unit's data only if the HCLK side was still in reset when
the unit answered, but a read held by the RAM initialization is answered about 250 cycles later, after the bus has
left reset and the next read has raised its request. The MCLK half now marks a read whose request falls before the
unit answers and drops its word whenever the answer comes, and it serves the next request only after that. The run
passes since this change (design review, finding R8). The gate-level netlists of run r07 still carry the frozen RTL,
so the run stays a miss of sign-off ``gatesim`` until a netlist is built from the corrected RTL.

Sign-off results
================

At 105ef93 sign-off's ``bench`` check passes 14 of 14 items, and all ten runs pass. Its ``design`` check passes with
14 of 14 items.

With every run passing, sign-off judges coverage and mutants on the RTL again. The earlier row, at 8062142, came from a
run in which the ``gaps`` case expected the jump flags that the model gave then and the ``windows`` case left out its
read in epoch 0.

==========================================  ==========================  ==========================  ====================
Sign-off run                                bench                       coverage                    mutants
==========================================  ==========================  ==========================  ====================
8062142, as delivered                       12 of 14 items, 10 runs     not run (needs every run    not run (needs every
                                            (``gaps`` and ``windows``   to pass)                    run to pass)
                                            fail)
8062142, without the two failing            14 of 14 items, 10 runs     98.2% of lines, 97.6% of    27 of 30 (90%),
expectations                                                            branches                    19 of 20 in control
105ef93, corrected RTL                      14 of 14 items, 10 runs,    98.4% of lines (1,586 of    26 of 30 (86.7%, bar
                                            11.1 s of simulation        1,612), 97.7% of branches   85%), 19 of 20 in
                                                                        (651 of 666)                control (95%, bar 70%)
4a9a8c4, carry-save multiplier stage 1      14 of 14 items, 10 runs,    98.4% of lines, 97.8% of    27 of 30 (90%), 19 of
                                            10.2 s of simulation        branches                    20 in control (95%)
4db7037, release 1.3 RTL and bench          14 of 14 items, 10 runs,    98.4% of lines (1,649 of    29 of 30 (96.7%), 19
                                            7.4 s of simulation         1,675), 97.7% of branches   of 20 in control (95%)
                                                                        (682 of 698)
==========================================  ==========================  ==========================  ====================

The draw follows the RTL's text, so the RTL changes after the freeze moved some numbers. The survivors of 105ef93:

===============================================================  ===========  ========================================
Mutant (number at 105ef93)                                       Verdict      Caught by, or reason
===============================================================  ===========  ========================================
10: ``dump_missed_q`` inverted where it holds at count 2047      survived     equivalent at the outputs (section
                                                                              Limits)
19: test enable inverted at the Kalman clock gate                survived     holds the gate open, which changes no
                                                                              output (section Limits)
22: ``test_mode`` stuck at 1 in ``clk_test_en``                  survived     holds both gates open, as above
29: the ensemble's ``seeded_q[1]`` read inverted                 survived     equivalent at the outputs (section
                                                                              Limits)
112 (control): Kalman window select loaded in every cycle        survived     equivalent at the outputs (section
without a serve                                                               Limits)
===============================================================  ===========  ========================================

At 4a9a8c4 the draw moved again with the multiplier's text. Mutants 19, 22 and 112 survive as above, and the
ensemble's ``seeded_q[1]`` inversion survives as number 30. The ``dump_missed_q`` mutant is no longer drawn.

At 4db7037 (release 1.3) the draw moved with the RTL mends. Two mutants survive: 20, the test enable of the Kalman
datapath's clock gate inverted, which holds the gate open like 19 and 22 above, and 112, the Kalman window select as
above. The ``seeded_q[1]`` inversion is not drawn.

At 8062142 sign-off set mutant 10 aside by its rule, without proof. At 105ef93 it counts as a survivor, which leaves
the whole draw at 26 of 30, one mutant above the bar. Sign-off proved three mutants of the control draw equivalent and
drew others in their place.

Checks seen to fail
===================

Each new check was run once on a bad input, with the bench built as the sign-off command builds it. The copies of the
RTL and of the case files were made outside the repository. The ``gaps`` check failed on the RTL until REINF_PHASE was
lowered, and the ``windows`` check failed on the frozen RTL.

=====================================================================  ============================================
Bad input                                                              Check that failed
=====================================================================  ============================================
``!win_req_m`` inverted where the MCLK half leaves its settle state    ``holds``: the first window read after
                                                                       ``hresetn`` and after ``mrst_n`` take 17 wait
                                                                       states against 16
``hresetn`` not resetting the HCLK half of the window handshake        ``windows``: the next read returns a stale
                                                                       word, then hangs (``resets`` passes)
the window handshake of a3d74fd, which drops a cut read's word only    ``windows``: after the read held by the
while the HCLK side is still in reset                                  parameter load, the read of KRAM_B word 37
                                                                       returns 0x40000000 (word 22), besides the
                                                                       read after the RAM initialization
the AHB slave of a3d74fd, whose register reads have no wait state      every run except ``forwarded``: register
                                                                       reads take 0 wait states
register writes with one wait state                                    every run: writes take 1 wait state
read data register loaded at the end of the address phase, one wait    ``ahb``: the back-to-back reads of NCO_FTW
state kept                                                             right after its writes return the previous
                                                                       word (single transfers pass)
the MAC and microcode ROM of a3d74fd, without the clamp of the         ``gaps``: in ``gap_limits`` the Kalman state
normalizing addend, with REINF_PHASE at 0x0100_0000                    of channel 1 differs from epoch 52 on and the
                                                                       ``dds_ftw`` words from epoch 53, and IRQ_STATUS
                                                                       shows its jump from the read of epoch 55
                                                                       (``gaps`` and ``enables`` pass)
REINF_PHASE reset value 0x1000_0000 in the staging and Kalman RAM      ``gaps``: in the ``gaps`` case IRQ_STATUS
constants of the RTL                                                   reads 0x4 (channel 2) in epochs 20 and 21,
                                                                       against 0. Every run except ``monitor`` and
                                                                       ``forwarded`` also fails on the REINF_PHASE
                                                                       words (0x10000000 against 0x01000000) or on
                                                                       the Kalman state that follows from them
the model's IRQ_STATUS word that carries the jump of epoch 63 (read    ``gaps``: that read, 0x2 against 0
in epoch 64) in ``gap_limits.ops.hex`` set to 0
one bit of the model's word for a read after ``hresetn`` changed in    ``windows``: that read's comparison
``windows.ops.hex``
a ``windows`` case whose resets all fall into the address phase        ``windows``: the data phase and the wait
                                                                       states were never met
the RTL of 4a9a8c4, whose ``mrst_n`` sets the divider registers and    ``phase``, ``gaps``, ``holds``, ``monitor``,
resets ``dds_ftw`` at once, between ``mclk`` edges                     ``resets`` and ``forwarded``, at every
                                                                       ``mrst_n`` asserted while a forwarded clock
                                                                       is low: "adc_clk rises 5.947 ns after the
                                                                       last rising edge of mclk", "dds_clk rises
                                                                       after a low phase of 6.924 ns, shorter than
                                                                       16.292 ns" and, with ``dds_clk`` low,
                                                                       "dds_ftw changed to 555555555555 at a rising
                                                                       edge of dds_clk off the mclk edges"
the RTL of 4a9a8c4, whose CORDIC takes the phasemeter words at count   ``holds``: after the holds written at counts
33 + 20c also when a hold has stopped ``mclk_d2`` before it put out    2043 to 2047 every channel's word of the
the boundary dump                                                      held epoch repeats the word before ("channel
                                                                       0 history word of epoch 14 (0000fbfd) moved
                                                                       0 LSB from epoch 13 (0000fbfd), the beat
                                                                       note 417"), and IRQ_STATUS shows a jump of
                                                                       every channel (00000107). The hold written
                                                                       at count 2042 removes the boundary edge, and
                                                                       that epoch's words are invalid
the RTL of 4a9a8c4, whose jump reinflation clears P01                  ``phase``: both step channels are flagged in
                                                                       epoch 21 and in every epoch from 24 to 34,
                                                                       and end at a ``kf_freq`` of -5,416.4 and
                                                                       5,685.7 LSB an epoch against beat notes of
                                                                       -1,303 and 1,573
the RTL of 4a9a8c4, whose AHB slave stays in reset for two ``hclk``    ``resets``: in all eight trials the three
edges after ``hresetn`` rises                                          transfers complete without a wait state, the
                                                                       write is lost and the read returns 0 ("read
                                                                       of 0014 right after hresetn: got 00000000,
                                                                       expected 00000300")
the RTL of 4a9a8c4, which clears the snapshot registers one ``hclk``   ``resets``: in two of the four trials that
cycle after MCLK_IN_RESET rises                                        read STATUS alone, the first read with
                                                                       MCLK_IN_RESET returns 0xE and 0x6
the RTL of 4a9a8c4, which sets IRQ_STATUS one ``hclk`` cycle after     ``ahb``: in four of the eight snapshots
the snapshot registers                                                 read, ``irq`` is still low after edge t + 1
                                                                       (``irq`` after edges t - 1 to t + 2 reads
                                                                       0001)
=====================================================================  ============================================

The bench prints only the first 200 errors. With either Kalman bad input the IRQ_STATUS reads come after that
limit, so they were read from a copy of the bench with the limit raised, which gave the same error count. No bad input
was found that flags the 9-epoch gap of ``gap_limits``. With REINF_PHASE at 0x1000_0000 channels 0 and 2 carry it
too, and the frozen engine carries it as well. That check has only been seen to pass.

Limits
======

The bench checks the block at its ports only, because sign-off's design check refuses a bench that reaches inside the
design. These internal behaviours are therefore not observed by any run:

- the CORDIC and Kalman gated clocks stop while their units are idle,
- the Kalman window select register holds the RAM of the last window read served on port B,
- the ensemble's record of seeded channels equals its record of valid channels.

A clock gate that stays open, a select register that also loads in other cycles, or a wrong seeded record passes every
run unless it changes an output. The paragraphs below argue that each of these changes no output. The arguments are
written, not tested.

The model covers a ``mclk_d4`` hold only in epochs before the first steering target, because a held edge changes the
ensemble's steering phase by the running ramp. The exact ``mclk_d2`` edges that a short hold removes are not modelled,
only their epoch, because those epochs are marked invalid and the CIC has forgotten them three dumps later.

The ensemble rule that leaves out a channel that was just seeded cannot be seen at the ports. ``kf_valid`` and
``kf_seeded`` of a channel are always equal. Both are set when the channel's results are committed, and both are
cleared together when a disabled channel is skipped, while an enabled channel that is skipped was not seeded before. A
channel that was just seeded therefore also had ``kf_valid`` at 0 in the capture before and is left out by the rule on
two valid captures already. No run checks the equality that this rests on. The ``enables`` case seeds
channel 1 at a different epoch from the others with the servo running, which is as close as the ports allow.

A change to the ensemble's seeded record that reads one channel's seeded bit inverted is equivalent at every output.
The previous record then holds the inverted bit too, so the seeded term leaves the channel out only in the capture
after its seeded bit has fallen. In that capture ``kf_valid`` is 0 as well, and the channel is left out anyway. This
was mutant 29 at 105ef93 and 30 at 4a9a8c4, which survived.

The Kalman window select register is loaded with the select of each window read served on port B and used three
cycles later, when the read data is taken. The select comes from the MCLK half of the window handshake, which keeps it
from the request to the acknowledge, so a register that followed the select in other cycles too would give the same
data. Such a change is equivalent at every output. This is mutant 112, which survives.

Mutant 10 of 105ef93 inverted the missed-dump flag of the divider unit (``dump_missed``, which ``dump_ready``
replaces in release 1.3) only in the cycle with count 0. The CORDIC read the flag only while it ran, from count 32 on,
so the change was equivalent at every output.

An open clock gate of the CORDIC or of the Kalman datapath changes no output. Behind the CORDIC gate every register
loads only while the CORDIC runs. The Kalman engine goes idle only with its pipeline drained, and every accumulation
starts with a load, so nothing that the datapath takes in while the engine is idle is used. Mutants 19 and 22 (20 in
release 1.3's draw) raise a gate's test enable in functional mode, which holds the gate open, and they survive for this reason. The gated clocks do
not reach the ports, so no run can tell an open gate from a working one, and the power that the gates save is not
checked by the bench.

After a reset the MCLK half of a window read waits for an idle request line before it accepts a request. With
``hclk`` at 20 ns a one-cycle delay there moves the first read after a reset by one ``mclk`` cycle, which stays within
10 to 12 wait states, so the ``holds`` run checks it with the clocks locked, where it shows as one more wait state.

The gap limits of the Kalman engine are checked only at the five points that ``gap_limits`` meets with the reset
parameters (9 epochs after 2 and 18 updates, 11 epochs after 1, 9 and 25 updates). Every other count of updates and
every other parameter set rests on the model (specification, Kalman engine, section Gaps). The bench requires the jump of channel
1 in the epoch where the model flags it. The 20-epoch bound of the specification is checked by the generator on the
model only.

No run stops ``mclk``, so what ``adc_clk``, ``dds_clk`` and ``dds_ftw`` do when ``mrst_n`` asserts with ``mclk`` stopped
is not checked. In a zero-delay simulation a forwarded clock edge that a reset moves and the reset of ``dds_ftw`` meet
in one time step, and the bench can judge such a meeting only by the time step of the edge. Which word the DDS would
capture through the two reset trees is not simulated.

A register read returns the value of the cycle after its address phase, and back-to-back reads take one every second
cycle. The checks of STATUS and of IRQ_STATUS against the snapshot therefore see a lag of one ``hclk`` cycle only in
the trials whose reads fall on the right cycle, about half of them. Each sweep is laid out so that both cycles occur.

The beat-note checks of the ``holds`` and ``phase`` runs compare the history with the rate of the bench's own beat
note to 16 LSB, and ``kf_freq`` to 16 LSB an epoch, not bit for bit with the model. The holds early in an epoch are
made on ``mclk_d2`` only. No run holds ``mclk_d4`` early in an epoch while the ensemble steers.
