===================================
r14: release run of a011405 (1.1)
===================================

Run r14 is one ``make signoff`` from a clean clone of a011405 with an empty ``build/`` (``BACKEND_THREADS=12``,
``BACKEND_CPUS=0-11``, ``CPUS=0-11``, ``SIGNOFF_JOBS=6``, an empty ``HOME``), started at 22:00 UTC on 25 December and
run to its end without a restart or a by-hand step: synthesis, floorplan, scan, power grid, placement, repair, clock
trees, global and detailed routing, the ECO stage, finish, the GDS, sign-off and the project's own checks. Nothing else
ran on the machine until the GDS was written; during sign-off the pictures and the comparisons with r13 below ran on
the other three cores. Commit a011405 differs from ce8a145, whose ECO stage made r13's
final database, only in how the ECO stage's single-point segment check decodes the wires (one decoder for all clock
nets); the flow's inputs up to detailed routing are those of f89b8be.

Stage figures
-------------

Setup at the slow corner and hold at the fast corner in the functional mode, from the stages' own reports (fitted
wire RC up to global routing, the flow's OpenRCX extraction after detailed routing). Every stage report up to and
including detailed routing (slack, insertion, antenna and routing reports) is byte for byte the same as r13's, so the
figures are r13's; only the times differ, since no other work shared the machine:

=================  ============================================  ========  ===========  ==========
Stage              setup WNS mclk / mclk_d2 / mclk_d4 / hclk     TNS (ns)  hold (fast)  time (s)
=================  ============================================  ========  ===========  ==========
1 synthesis        66,679 cells                                  -         -            73
2-5 to stitching   -                                             -         -            90
6 repair           +0.050 / -0.045 / +0.051 / +0.200             -         +0.031       426
7 place            +0.054 / +0.063 / +0.052 / +0.186             -         +0.034       92
8 clock tree       -0.025 / +0.065 / +0.055 / +1.765             -0.025    +0.032       820
9 global route     -0.232 / -0.102 / +0.138 / +1.913             -4.1      +0.033       435
10 detailed route  +0.126 / +0.459 / +0.247 / +1.842             0         -0.036       2,549
=================  ============================================  ========  ===========  ==========

Global routing had no overflow; detailed routing left 0 routing and 0 antenna violations. The stages up to detailed
routing took 4,485 s (1 h 15 min).

ECO stage
---------

The ECO stage ran as in r13's final attempt, and every report it wrote (the slack, antenna, routing and open-net
reports of each pass and the combined report) is the same text as r13's; the passes' own records differ only in their
run times. Each pass's first route left trunk clock nets with a segment reduced to a single point (rule
``clock_trunk``), the same counts as in r13, and one round of routing them again whole left none:

============================  ==========  =======================  ============  =============  ========
Pass                          repairs     new or resized / nets    single-point  antenna        time (s)
                                          changed                  nets          rounds
============================  ==========  =======================  ============  =============  ========
shift-mode report (routed)    -           -                        -             -              85
1 functional                  clock-pin   163 / 325                125           2              3,425
                              buffers,
                              fanout,
                              hold
2 shift-mode                  hold        29 / 60                  83            1              2,397
3 functional                  fanout      2 / 6                    84            1              2,292
combined report               -           -                        -             -              89
============================  ==========  =======================  ============  =============  ========

Each pass routed with 0 routing and 0 antenna violations, and its extraction found no open net, so the six mending
passes ended at once (1 s in all). The first route of each pass took 1,050 to 1,164 s, each antenna round 486 to
672 s, and the routing again whole of the clock nets that the routes had changed in place 483 to 629 s: 88 to 90% of
each pass is whole-block incremental routing. The stage took 8,290 s in all; finish took 179 s and the GDS 37 s. The stage's
combined report (flow/eco_report.tcl, the flow's extraction):

.. code-block:: text

    mode  database        corner   slew    cap fanout setup_wns  setup_tns setup_failing  hold_wns   hold_tns hold_failing
    func  10_detail_route slow       0      0      9     0.000      0.000        0    -0.028     -0.028        1
    func  10_detail_route fast       0      0      9     0.000      0.000        0    -0.036     -0.104        6
    func  10_eco          slow       0      0      0     0.000      0.000        0     0.000      0.000        0
    func  10_eco          fast       0      0      0     0.000      0.000        0     0.000      0.000        0
    shift 10_detail_route slow       0      0      9     0.000      0.000        0    -0.028     -0.028        1
    shift 10_detail_route fast       0      0      9     0.000      0.000        0    -0.036     -0.058        2
    shift 10_eco          slow       0      0      0     0.000      0.000        0     0.000      0.000        0
    shift 10_eco          fast       0      0      0     0.000      0.000        0     0.000      0.000        0

The final DEF (``build/cmcu/final.def``) and netlist (``final.v``) are byte for byte r13's; the GDS and SPEF files
differ from r13's only in their time stamps (the SPEF files in their ``*DATE`` line; the GDS read record by record,
10,715,692 records in each, equal once the library and structure dates are masked).
r14's layout is therefore r13's, and r13's pictures and r14's show the same block.

Sign-off
--------

``signoff run signoff/cmcu.toml -j 6 --record`` (signoff 1.6d) on the final database, started by ``make signoff``
at about 01:37 UTC on 26 December once the GDS was written, with the project's lanes beside it:

.. code-block:: text

    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 23 s
    PASS  structure    7 of 7 items passed, 63 s
    PASS  placement    3 of 3 items passed, 113 s
    PASS  equiv        6 of 6 items passed, 199 s
    PASS  antenna      1 of 1 items passed, 230 s
    PASS  grid         7 of 7 items passed, 300 s
    PASS  crossings    12 of 12 items passed, 355 s
    PASS  bench        14 of 14 items passed, 390 s
    PASS  parasitics   3 of 3 items passed, 398 s
    PASS  electrical   19 of 19 items passed, 398 s
    PASS  slack        42 of 42 items passed, 402 s
    PASS  corners      12 of 12 items passed, 403 s
    PASS  power        4 of 4 items passed, 722 s
    PASS  routing      6 of 6 items passed, 741 s
    PASS  coverage     3 of 3 items passed, 748 s
    PASS  exceptions   3 of 3 items passed, 776 s
    PASS  clocks       22 of 22 items passed, 776 s
    PASS  constrained  19 of 19 items passed, 776 s
    PASS  sdc          21 of 21 items passed, 777 s
    PASS  macros       15 of 15 items passed, 1098 s
    PASS  lvs          12 of 12 items passed, 1347 s
    PASS  ir           2 of 2 items passed, 1414 s
    PASS  gatesim      20 of 20 items passed, 2523 s
    PASS  rtl          6 of 6 items passed, 2608 s
    PASS  mutants      2 of 2 items passed, 2953 s
    PASS  drc          3 of 3 items passed, 4029 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS cmcu: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The run ended at 02:44 UTC (``drc`` last, 4,029 s; it notes that density was not checked and that the SRAMs are black
boxes; ``lock`` is not applicable in the run's clone, which has no lock folder beside it). runs/signoff.csv holds its
record: worst setup +0.122 ns, worst hold +0.093 ns, power 63.3 mW, 66,673 cells after synthesis in sign-off's count,
wire length 4,446,850 um, the same figures as r13's record. Sign-off's report (``report.json``) equals r13's apart from
its paths, the RTL simulation time and the GDS's checksum (time stamps): coverage 98.4% of lines and 97.8% of
branches, mutants 27 of 30 caught in the full draw and 19 of 20 in control (1 and 3 more proved equivalent;
survivors 19, 22, 30 and 112, as at r12 and r13), static IR drop 0.10% on ``VDD`` and 0.07% on ``VSS``.

The project's own checks in the same ``make signoff`` (7 passed, 1 failed):

- scan flush of the routed netlist: 8 chains (1,013 or 1,014 flops on ``mclk``, 1,458 on ``hclk``), 0 of 1,547 bits
  wrong in each, ``scan_out`` held low in the functional mode;
- four-state reset run: 6,157 samples, none with an unknown output;
- view check at slow, typical and fast (122 checks a corner), and its self-test (the changed arc rejected);
- slack table, no pair of clocks missed in either mode at any corner (runs/r14-slack-table.txt), and its self-test
  (the cut pair named);
- clock report on the final database with its extraction: **fails**, 1 of 23 checks missed at the slow corner and 3
  of 23 at the fast corner, all on the SRAM clock lead of the history SRAMs (``u_hist[2]`` least -0.008 ns slow;
  ``u_hist[0]`` 0.044, ``u_hist[1]`` 0.078 and ``u_hist[2]`` -0.009 ns fast, against 0.1 to 0.4 ns;
  runs/r14-clock-report.txt). This miss stays in signoff/pending (row clock-report) with its attempts.

The slack table, the clock report and the view check reports are the same text as r13's.

Release bars
------------

``signoff run signoff/cmcu.toml -j 6 --release --out`` (a folder of its own beside the clone) on the same build, started
by hand after ``make signoff`` ended, 02:45:30 to 03:15:30 UTC:

.. code-block:: text

    SIGNOFF PASS cmcu: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every check of the ``make signoff`` run passed again; ``record`` passed too (17 of 17 items: the run's figures equal
those in runs/signoff.csv), and ``drc`` notes that the kit's extra rules were not run, since a release of over 10,000
cells leaves them out (it ran 590 KLayout rules; the ``make signoff`` run ran 862 with the extra ones, 3 of 3 items passed). Its report carries ``"release": true``.

Time
----

``make signoff`` ran from 22:00:15 to 02:44:23 UTC, 4 h 44 min on 12 threads: 1 h 15 min to detailed routing, 2 h 18
min of ECO stage (8,290 s), 4 min of finish and GDS, and 67 min of sign-off with the project's lanes beside it.

Release
-------

The run ends SIGNOFF PASS (no pending sign-off row) from one clean ``make signoff`` of a011405 with an empty
``build/``, but the project's own checks end 7 passed, 1 failed: the clock report misses the SRAM clock lead of the
history SRAMs (listed in signoff/pending after three attempts). Sign-off passed and the clock report failed, so the
run does not sign the block off in full. The README declares release 1.1 at a011405 from it with that state.
