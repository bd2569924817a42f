============================================
r18: release run of release 1.3 (RTL mends)
============================================

Run r18 lays out release 1.3, whose RTL mends six defects of release 1.2's (README, Changes in release 1.3). It is one
``make signoff`` from a clean clone of c450f89 with an empty ``build/`` (``BACKEND_THREADS=12``, ``BACKEND_CPUS=0-11``,
``CPUS=0-11``, ``SIGNOFF_JOBS=6``, an empty ``HOME``), started at 11:05:11 UTC on 27 December. Its ECO stage left
setup inside the stage's own margin, so the run was stopped in that stage at 13:19, the stage was mended (bf0dca7),
and ``make signoff`` was started again in the same clone on the same build at bf0dca7 (13:19:03). Its stage records
were unchanged up to detailed routing, so it began at the ECO stage. The clone was brought forward to d0327c8 at
about 13:50, while the ECO stage ran and before the sign-off step; the commits in between change documents, the
pending row's text and the scan flush bench, none of them an input of a build stage. Beside it on cores 12 to 14 ran
the sign-off bench of the merged RTL and tests, a crossing check and an early sign-off run on its placed database,
two CI runs (the first failed on the scan flush, below) and the pictures.

Stages to the routed database
-----------------------------

Stage times (s), r18 against r17: synthesis 64 / 77, floorplan to stitching 94 / 98, repair 424 / 477, placement
206 / 104, clock tree 1,041 / 1,120, global routing 328 / 535, detailed routing 2,444 / 2,544; 4,601 to detailed
routing against 4,955. Synthesis gave 66,727 cells (r17 66,679). Global routing had no overflow, and detailed routing
left no violation. The figures per stage are in the run table.

Crossings on the placed database (``signoff run --only crossings,structure`` with the placed database as the final
one, on a copy) found five unlisted crossings in each mode: ``u_cdc.snap_m_q`` into ``u_cdc.snap_jump``,
``snap_stuck_d2`` and ``snap_stuck_d4``. These are the flag bits of the snapshot's hold copy, which IRQ_STATUS now
takes as the copy is shown, and which synthesis names after the wires they drive. The qualified entry of the snapshot
names them since bdd2d8a (13 of 13 items after). The early sign-off run on the placed database
passed ``sdc``, ``constrained`` and ``exceptions``.

ECO stage
---------

The routed database read ``mclk`` setup +0.018 ns at the slow corner on the flow's extraction, with 10 fanout pins
(antenna diodes on 8-load nets) in each mode. In the first ECO stage (c450f89), pass 1 buffered 16 nets for fanout
and ran setup repair on 20% of the 10 endpoints inside its 0.05 ns margin, which were the phasemeter comb endpoints
whose nets the pass's own fanout buffers had put on placement estimates (-0.28 ns there, +0.72 ns on the extraction).
It resized one cell, and the pass's extraction read +0.021 ns at ``u_kalman.instr_q[46]``: a ``sg13g2_nand3_1``,
which has no larger size, driving 49 fF with a 0.69 ns edge into the flop, on a path from ``u_cdc.ch_enable[1]``
through the Kalman sequencer's branch select and microcode ROM. Pass 3 did the same on 5 of 26 endpoints. Since
sign-off's extraction read 0.035 ns more pessimistic than the flow's on r16's path, the run was stopped in pass 3.

bf0dca7 makes setup repair work on every endpoint inside the margin and gives the net into a data pin still inside the
margin with an edge slower than 0.3 ns a buffer beside its driver. Run on pass 1's database, the new selection picked
the nets into ``u_kalman.instr_q[46]`` and ``u_nco.magnitude_q[4]`` (+0.044 ns, 0.88 ns edge).

=============================  ===================  =====================  ============  ========
Pass (bf0dca7)                 repairs              new or resized / nets  single-point  time (s)
                                                    changed                nets
=============================  ===================  =====================  ============  ========
shift-mode report (routed)     -                    -                      -             45
1 functional                   fanout, setup        14 / 34                96            2,693
2 shift-mode                   none                 -                      -             76
3 functional                   fanout, setup        1 / 4                  81            1,886
combined report                -                    -                      -             48
=============================  ===================  =====================  ============  ========

In pass 1 the repair worked on all 10 endpoints and upsized three cells; ``instr_q[46]`` and ``magnitude_q[4]`` came out
of the margin by sizing, so no net was buffered. The pass's extraction read ``mclk`` setup +0.129 ns at the slow corner.
Pass 3 buffered the one net that pass 1's antenna round took over the fanout limit; its setup repair resized two cells
on its estimates (the pass's record counts one new or resized cell), and no net into a slow data pin was inside the
margin. No pass found an open net. The combined report reads no slew or capacitance pin, fanout 2 in the functional mode
and 3 in the shift mode (antenna diodes, which sign-off counts as capacitance), and setup and hold met at both corners
in both modes. The ECO stage took 4,748 s (r17 4,756 s), finish 101 s and the GDS 21 s (GDS written at 14:40 UTC).

Scan flush of the placed netlist
--------------------------------

The first CI run of the merged RTL (1,162 s on cores 12 to 14) failed on the scan flush of the placed netlist and its
self-test: chain 3 read an unknown bit at 4 positions and chain 7 at 6 before the pattern arrived. The flush compared
each chain's contents after reset with 0, and release 1.3 adds registers without a reset (the dividers, the
synchronizer that brings ``mrst_n`` to them, the retimed holds, and the AHB slave's address-phase copy). The flush now
fills the chains with zeros by shifting before the checked stream (d0327c8). On the same netlist it then passed, and
its self-test still failed on the chain that skips a flop (start word after 1,014 shifts). The second CI run, of
d0327c8 in a clean clone with the bench on core 14 and the flow on cores 12 and 13 beside r18, ended "10 passed, 0
failed" in 1,252 s.

Sign-off
--------

``signoff run signoff/cmcu.toml -j 6 --record`` (signoff 1.6d) in r18's ``make signoff``, 14:41 to 15:24 UTC:

.. code-block:: text

    PASS  design       14 of 14 items passed, 2 s
    OPEN  size         1 of 2 items passed, 13 s
    PASS  structure    7 of 7 items passed, 41 s
    PASS  antenna      1 of 1 items passed, 98 s
    PASS  crossings    13 of 13 items passed, 114 s
    PASS  placement    3 of 3 items passed, 152 s
    PASS  equiv        6 of 6 items passed, 235 s
    PASS  coverage     3 of 3 items passed, 271 s
    PASS  grid         7 of 7 items passed, 295 s
    PASS  parasitics   3 of 3 items passed, 362 s
    PASS  electrical   19 of 19 items passed, 362 s
    PASS  slack        42 of 42 items passed, 378 s
    PASS  corners      12 of 12 items passed, 383 s
    PASS  bench        14 of 14 items passed, 402 s
    PASS  routing      6 of 6 items passed, 467 s
    PASS  exceptions   3 of 3 items passed, 535 s
    PASS  clocks       22 of 22 items passed, 535 s
    PASS  constrained  19 of 19 items passed, 535 s
    PASS  sdc          21 of 21 items passed, 536 s
    PASS  lvs          12 of 12 items passed, 842 s
    PASS  power        4 of 4 items passed, 883 s
    PASS  macros       15 of 15 items passed, 966 s
    PASS  ir           2 of 2 items passed, 1326 s
    PASS  gatesim      20 of 20 items passed, 1660 s
    PASS  rtl          6 of 6 items passed, 1725 s
    PASS  mutants      2 of 2 items passed, 1824 s
    PASS  drc          3 of 3 items passed, 2655 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF OPEN cmcu (not signed off): 27 passed; open: size; not applicable: lock, frozen, rebuilt, levels, faults,
    record

The one open item is the size miss that signoff/pending lists: 66,717 synthesized cells against at most 46,500.
``make signoff`` ended "10 passed, 0 failed"; it counts the sign-off run as passed because sign-off exits 0 on SIGNOFF
OPEN, so the block is not signed off in full. runs/signoff.csv holds the record: worst setup +0.105 ns (functional,
slow, ``u_kalman.channel_q[0]`` to ``u_kalman.instr_q[46]``, the path that the first ECO stage left at +0.021 ns on the
flow's extraction, which reads +0.129 ns on it now), worst hold +0.035 ns (shift, fast), power 61.4 mW, cell area
1,324,740 um2, wire length 4,427,870 um. Static IR drop is 0.09% on ``VDD`` (1.1 mV) and 0.06% on ``VSS`` (0.76 mV).
Worst setup / hold per mode and corner at sign-off (ns): functional slow +0.105 / +0.242, typical +2.234 / +0.123, fast
+2.611 / +0.063; shift slow +6.184 / +0.213, typical +6.923 / +0.099, fast +7.348 / +0.035. Recovery at the slow
corner has +0.850 ns and removal +1.728 ns, the latter on ``rst_ftw_n`` into ``dds_ftw``.

The project's own checks in the same ``make signoff``:

- scan flush of the routed netlist: 8 chains (1,015 flops in chains 0 to 6, 1,475 in chain 7), 0 of 1,564 bits wrong
  in each;
- four-state reset run: 6,157 samples, no unknown output, and its self-test;
- view check at slow, typical and fast (122 checks a corner), and its self-test;
- slack table (runs/r18-slack-table.txt): no pair of clocks missed in either mode at any corner on the flow's
  extraction, ``mclk`` setup +0.129 ns at the slow corner, and its self-test;
- spare cell report: 147 clusters, 1,617 cells, every standard cell within 151 um of a cluster, and its self-test;
- clock report on the final database (runs/r18-clock-report.txt): 23 of 23 checks at each corner, ``mclk`` skew 0.481
  ns slow and 0.224 ns fast (r17 0.548 and 0.249), worst crossing skew 0.290 ns, SRAM clock leads 0.265 to 0.329 ns
  slow and 0.103 to 0.137 ns fast (least at ``u_kram_a``, as in r17).

What was not run or not checked
-------------------------------

- No clean ``make signoff`` of one commit from an empty ``build/``: r18's stages to detailed routing are c450f89's, its
  ECO stage onwards bf0dca7's, and its sign-off d0327c8's. Between c450f89 and d0327c8 no input of a stage before the
  ECO stage changed.
- The release bars (``signoff run --release``) were not run: the open size row fails them.
- The first ECO stage was stopped in its pass 3, so its final figures were not read; sign-off never judged that
  database. That sign-off would have failed setup is inferred from the flow's +0.021 ns and the difference of 0.024 ns
  between the flow's and sign-off's extraction on the same path in the final database, not measured.
- The hand-off timing model figures in the integration guide are read from r18's views by linear interpolation at 10
  fF; the specification's clock tree and floorplan figures are still r17's and say so.
