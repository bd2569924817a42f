=====================================================
r17: release run of b587524 (1.2), signed off as r17s
=====================================================

Run r17 is one ``make signoff`` from a clean clone of b587524 with an empty ``build/`` (``BACKEND_THREADS=12``,
``BACKEND_CPUS=0-11``, ``CPUS=0-11``, ``SIGNOFF_JOBS=6``, an empty ``HOME``), started at 20:42:27 UTC on 26 December.
b587524 differs from r16's f0c8f58 in flow/eco.tcl only: the ECO stage adds setup repair to every pass that routes
for another repair, and runs it on its own when the worst setup slack at the slow corner is below the repair's
margin of 0.05 ns (it ran setup repair only when the report's worst slack, which stops at 0, was negative). Beside it
on cores 12 to 14 ran a CI run of b587524 (20:43 to 21:11, 10 passed, 0 failed), a CI rehearsal of a3acdaf with the
sign-off bench and the flow as two lanes (21:23 to 21:44 on the same three cores, 10 passed, 0 failed) and the layout
pictures of r17's final database.

r17 built the GDS and ran its sign-off, which met setup and hold and failed only on signoff/pending: the row
``cmcu:slack``, which r16's miss had put there, now had nothing failing under it, and sign-off fails a row under which
nothing fails. The run was stopped at 00:03 UTC, in the sign-off step, once that was read; the row was removed
(4fae6e5, whose changes since b587524 are signoff/pending, the README and the CI lanes of the Makefile and .ci/run,
none of them an input of a build stage), and ``make signoff`` was run again at 4fae6e5 in r17's clone, on r17's build,
with the same settings: run r17s. Its stage records were unchanged, so it rebuilt no stage and ran sign-off and the
project's checks on r17's final database. r17s is not a clean run from an empty ``build/``; that run of 4fae6e5 was
not made.

Stages to the routed database
-----------------------------

Every stage report of r17 up to detailed routing (synthesis, scan chains, repair, placement, clock tree, global
routing, detailed routing, the shift-mode report before the ECO stage) compares equal, byte for byte, with r16's, so
the stage figures, the SRAM branch placement and the classes of the routed database before the ECO stage are r16's
(run record r16). Stage times, r17 against r16 (s): synthesis 77 / 76, floorplan to stitching 98 / 108, repair 477 /
532, placement 104 / 114, clock tree 1,120 / 1,373, global routing 535 / 684, detailed routing 2,544 / 2,958; 4,955
to detailed routing against 5,845. The work and the thread count were the same; what else shared the machine in r16's
stages was not measured.

ECO stage
---------

=============================  ===================  =====================  ============  =======  ========
Pass                           repairs              new or resized / nets  single-point  antenna  time (s)
                                                    changed                nets          rounds
=============================  ===================  =====================  ============  =======  ========
shift-mode report (routed)     -                    -                      -             -        81
1 functional                   fanout, hold, setup  79 / 158               97            1        2,381
2 shift-mode                   none                 -                      -             -        94
3 functional                   fanout, setup        1 / 4                  70            0        2,086
combined report                -                    -                      -             -        112
=============================  ===================  =====================  ============  =======  ========

Pass 1 read the worst setup slack at the slow corner at +0.019234 ns and added setup repair to its fanout and hold
repairs. ``repair_timing`` found the one endpoint inside its 0.05 ns margin (``u_nco.magnitude_q[5]``, r16's miss)
and upsized one cell; the rest of the pass repeats r16's (9 buffers in 20 nets for fanout, one hold buffer, 7 antenna
diodes in its route, one of which took a net over the fanout limit again). The pass's extraction read ``mclk`` setup
+0.134 ns at the slow corner, as trial r16e did. Pass 3 read +0.063 ns and ran setup repair with its fanout repair
(one buffer); ``repair_timing`` found no endpoint inside the margin. Each route left 97 and 70 trunk clock nets with a
segment reduced to a single point, and one round of routing them again whole left none; no pass found an open net.
The stage took 4,756 s (r16 4,748 s). Pass 3's own record is overwritten by the combined report (reports/10_eco.txt);
its figures above are from its log.

The combined report is r16's, line for line (run record r16): no slew, capacitance or fanout pin in the functional
mode and two fanout pins in the shift mode, setup and hold met at both corners in both modes on the flow's extraction.
Finish took 226 s and the GDS 38 s (GDS written at about 23:29 UTC).

First sign-off (r17)
--------------------

``signoff run signoff/cmcu.toml -j 6 --record`` of r17's ``make signoff`` had passed design, size, structure,
placement, antenna, bench, equiv, crossings, grid, parasitics, electrical, corners, coverage, exceptions,
constrained, clocks and sdc when it was stopped, and its slack group read 42 of 43 items:

.. code-block:: text

    FAIL  slack        42 of 43 items passed, 866 s
            fail pending/*: nothing fails under the pending row cmcu:slack: remove the row

Its project lanes had all passed (scan flush of the routed netlist, four-state reset run, clock report, view check
and its self-test, slack table, spare cell report and its self-test); the slack table's self-test was running.

Sign-off (r17s)
---------------

``make signoff`` again at 4fae6e5 in r17's clone on r17's build (``BACKEND_THREADS=12``, ``BACKEND_CPUS=0-11``,
``CPUS=0-11``, ``SIGNOFF_JOBS=6``, an empty ``HOME``), 00:04:15 to 01:45:04 UTC on 27 December. No stage record
changed, so no build stage ran; ``signoff run signoff/cmcu.toml -j 6 --record`` (signoff 1.6d) and the project's
lanes ran on r17's final database:

.. code-block:: text

    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  structure    7 of 7 items passed, 93 s
    PASS  placement    3 of 3 items passed, 121 s
    PASS  antenna      1 of 1 items passed, 204 s
    PASS  equiv        6 of 6 items passed, 364 s
    PASS  grid         7 of 7 items passed, 429 s
    PASS  crossings    12 of 12 items passed, 455 s
    PASS  bench        14 of 14 items passed, 533 s
    PASS  parasitics   3 of 3 items passed, 817 s
    PASS  electrical   19 of 19 items passed, 818 s
    PASS  slack        42 of 42 items passed, 883 s
    PASS  corners      12 of 12 items passed, 885 s
    PASS  routing      6 of 6 items passed, 1109 s
    PASS  exceptions   3 of 3 items passed, 1186 s
    PASS  clocks       22 of 22 items passed, 1186 s
    PASS  constrained  19 of 19 items passed, 1186 s
    PASS  sdc          21 of 21 items passed, 1188 s
    PASS  power        4 of 4 items passed, 1212 s
    PASS  macros       15 of 15 items passed, 1252 s
    PASS  coverage     3 of 3 items passed, 1276 s
    PASS  ir           2 of 2 items passed, 1694 s
    PASS  lvs          12 of 12 items passed, 2267 s
    PASS  gatesim      20 of 20 items passed, 3744 s
    PASS  mutants      2 of 2 items passed, 4366 s
    PASS  rtl          7 of 7 items passed, 4566 s
    PASS  drc          3 of 3 items passed, 6018 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS cmcu: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``make signoff`` ended "10 passed, 0 failed". runs/signoff.csv holds the record: worst setup +0.128 ns (functional,
slow), worst hold +0.034 ns (shift, fast), power 61.4 mW, cell area 1,321,350 um2, wire length 4,450,467 um. Static IR
drop is 0.10% on ``VDD`` (1.25 mV) and 0.07% on ``VSS`` (0.89 mV). Worst setup / hold per mode and corner at sign-off
(ns): functional slow +0.128 / +0.311, typical +2.119 / +0.183, fast +2.527 / +0.096; shift slow +5.830 / +0.216,
typical +6.727 / +0.101, fast +7.237 / +0.034. Coverage and mutants pass.

The project's own checks in the same ``make signoff``:

- scan flush of the routed netlist: 8 chains, 0 bits wrong in each;
- four-state reset run: no unknown output;
- view check at slow, typical and fast, and its self-test;
- slack table (runs/r17-slack-table.txt): no pair of clocks missed in either mode at any corner on the flow's
  extraction, ``mclk`` setup +0.133 ns at the slow corner (r16 +0.019 ns), and its self-test;
- spare cell report: 147 clusters, 1,617 cells, and its self-test;
- clock report on the final database (runs/r17-clock-report.txt): 23 of 23 checks at each corner, ``mclk`` skew 0.548
  ns slow and 0.249 ns fast, worst crossing skew 0.303 ns, SRAM clock leads as in r16 (least 0.262 ns slow and 0.102 ns
  fast at ``u_kram_a``, greatest 0.330 ns slow at ``u_hist[2]``); it differs from r16's by at most 1 ps in a few
  ``mclk_d4`` figures.

Release bars
------------

``signoff run signoff/cmcu.toml -j 3 --release`` at 4fae6e5 on r17's final database, with its own ``--out``, on cores
12 to 14 beside r17s (00:05:38 to 01:32:41 UTC): SIGNOFF PASS, 29 passed (the 28 above and ``record``, whose 17
items compare the run's figures with runs/signoff.csv of r16); not applicable: lock (no locked copy beside this
clone), frozen, rebuilt, levels, faults. Its ``drc`` took 3,237 s and r17s's 6,018 s; why the same deck took longer
in r17s was not traced.

Release
-------

One clean ``make signoff`` of b587524 (r17) built the final database; its sign-off could not pass while the stale
pending row stood, and the second ``make signoff`` at 4fae6e5 (r17s), which rebuilt nothing, ended SIGNOFF PASS and
"10 passed, 0 failed". The README declares release 1.2 at 4fae6e5 from r17 and r17s, and says that one clean run of
4fae6e5 from an empty ``build/`` has not been made.

What was not run or not checked
-------------------------------

- A clean ``make signoff`` of 4fae6e5 from an empty ``build/``.
- ``drc`` did not check metal density, and the SRAMs are black boxes in it.
- The SRAM lead offsets, the skew reserve and the branches that found no early net are r16's (run record r16).
