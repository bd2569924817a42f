===================================
r16: release run of f0c8f58 (1.2)
===================================

Run r16 is one ``make signoff`` from a clean clone of f0c8f58 with an empty ``build/`` (``BACKEND_THREADS=12``,
``BACKEND_CPUS=0-11``, ``CPUS=0-11``, ``SIGNOFF_JOBS=6``, an empty ``HOME``), started at 14:52:35 UTC on 26 December
and run to its end without a restart or a by-hand step. Beside it on cores 12 to 14 ran a CI run of the same commit
(14:53 to 15:36), the wire RC correlation of r15's routed database (runs/r15-rc-correlation.txt, to 16:03), one
clock report of r16's routed database before the ECO stage and the layout pictures of its final database. f0c8f58 differs from r15's aa5d8d7 in flow/cts.tcl and
flow/backend.tcl only: the SRAM branches are placed in time against the latest ``mclk`` register (README, Changes in
release 1.2). Run r15 stays the record of the first build of release 1.2, whose clock report missed the ``mclk`` skew.

Cause of r15's skew miss
------------------------

The SRAM clock pins lead their branch registers by design, so they are the ``mclk`` domain's earliest sinks, and the
clock report's skew counts them. Read on r15's databases (latest rising arrival at the slow corner):

- The clock tree stage hung each branch root where the branch registers would meet the mean register arrival on its
  estimate (1.980 ns), but its choice of tree net is coarse: only nets with room under the fanout limit within
  1,000 um qualify. The Kalman RAMs, the steering log and ``u_hist[1]`` hung on level-1 nets, their registers 0.1 ns
  early on the estimate (1.875 to 1.905 ns); ``u_hist[0]`` and ``u_hist[2]`` hung on level-4 nets, their registers
  0.28 to 0.31 ns late (2.26 to 2.29 ns).
- From the tree stage's estimate to the routed extraction the whole tree moved alike: the register mean by
  +0.063 ns, the Kalman and log SRAM pins by +0.053 to +0.073 ns. So the spread was the tree stage's own, not the
  router's.
- With the SRAM pins 0.26 to 0.33 ns ahead of their registers, the earliest SRAM pin (``u_hist[1]``, 1.527 ns) lay
  0.72 ns before the latest register. Counting the SRAM pins, the skew meets 0.6 ns for any SRAM pin arrival between
  about 0.6 ns and 0.15 ns before the latest register, so the target belongs near the late end, not at the mean.

Trial r16t ran the new clock tree stage and global routing from r15's placement (its database copied, the flow from
the working tree that became f0c8f58). Its tree stage and global routing are identical to r16's (the slack reports
compare equal), so its figures are r16's below.

Stage figures
-------------

Setup at the slow corner and hold at the fast corner in the functional mode, from the stages' own reports (fitted
wire RC up to global routing, the flow's OpenRCX extraction after detailed routing, both corners loaded), against r15:

=================  ============================================  ===========  ======================
Stage              setup WNS mclk / mclk_d2 / mclk_d4 / hclk     hold         time (s), r16 / r15
=================  ============================================  ===========  ======================
1 synthesis        66,679 cells (r15 the same)                   -            76 / 80
2-5 to stitching   -                                             -            108 / 99
6 repair           +0.050 / -0.045 / +0.051 / +0.200             +0.031       532 / 502
7 place            +0.055 / +0.063 / +0.052 / +0.185             +0.034       114 / 123
8 clock tree       -0.001 / +0.054 / +0.062 / +1.811             +0.100       1,373 / 1,217
9 global route     -0.294 / -0.205 / +0.228 / +1.957             +0.100       684 / 568
10 detailed route  +0.019 / +0.294 / +0.597 / +2.059             -0.001       2,958 / 3,211
=================  ============================================  ===========  ======================

Up to the clock tree the run repeats r15 (same placement). The clock tree stage read ``mclk`` registers at a mean of
1.980 ns and a latest of 2.266 ns, aimed the SRAM clock pins at 1.816 ns and the branch registers at 2.126 ns, and
placed the branches so (estimate, slow corner):

==============  ==================  =====================  ===================  ================================
SRAM            tree net            root pads              SRAM pins (ns)       branch registers, from target
==============  ==================  =====================  ===================  ================================
``u_hist[0]``   ``clknet_4_0_0``    none (no earlier net)  1.874                +0.065
``u_hist[1]``   ``clknet_2_0_0``    1                      1.799                -0.011
``u_hist[2]``   ``clknet_4_10_0``   none (no earlier net)  1.904                +0.097
``u_kram_a``    ``clknet_2_3_0``    1                      1.853                -0.019
``u_kram_b``    ``clknet_2_2_0``    1                      1.848                -0.023
``u_log``       ``clknet_1_1_0``    2                      1.810                -0.046
==============  ==================  =====================  ===================  ================================

The lead trim of r15 stays (a ``sg13g2_buf_8`` before the SRAM for the Kalman RAMs and the log). The stage took 156 s
more than r15's for the pads and the second net search. At global routing the SRAM pins spread over 0.196 ns
(2.001 to 2.197 ns; r15 0.468 ns, from 1.764 ns), and setup read 0.03 ns worse for ``mclk`` than r15's (-0.294 ns
against -0.263 ns), as the branch registers of the Kalman RAMs and the log now launch about 0.2 ns later. Global
routing had no overflow and left no net over the fanout limit with antenna diodes. Detailed routing left 0 routing and
0 antenna violations (33 and 3 diodes in its antenna rounds) and took 253 s less than r15's.

The clock report on the routed database before the ECO stage (its extraction, run beside the release on cores 12 to
14): ``mclk`` skew 0.543 ns slow and 0.246 ns fast, every SRAM lead inside 0.1 to 0.4 ns (least 0.265 ns slow,
0.102 ns fast at ``u_kram_a``), CLOCK REPORT PASS.

Routed database before the ECO stage
------------------------------------

========================================  ========================  ========================
Class                                     r15                       r16
========================================  ========================  ========================
slew and capacitance pins                 0                         0
fanout pins, functional / shift mode      5 / 6                     4 / 6
setup, both modes, slow and fast          met                       met
hold, functional mode, fast corner        met (+0.004 ns)           -0.001 ns, 1 endpoint
hold, shift mode, fast corner             met                       met
register clock pins over 150 ps (slow)    0                         0
========================================  ========================  ========================

The fanout class remains from detailed routing's antenna rounds, as in r15. The hold miss is on ``mclk_d4`` at the
fast corner in the flow's own timing with both corners loaded, where a divided clock takes the slow corner's latency
up to its divider (specification, Clock tree); the slack table reads each corner alone.

ECO stage
---------

=============================  ==========  =====================  ============  =======  ========
Pass                           repairs     new or resized / nets  single-point  antenna  time (s)
                                           changed                nets          rounds
=============================  ==========  =====================  ============  =======  ========
shift-mode report (routed)     -           -                      -             -        93
1 functional                   fanout and  78 / 155               97            1        2,449
                               hold
2 shift-mode                   none        -                      -             -        93
3 functional                   fanout      1 / 4                  70            0        2,014
combined report                -           -                      -             -        98
=============================  ==========  =====================  ============  =======  ========

Pass 1 repaired the four fanout nets (9 buffers in 20 nets by ``repair_design``, whose estimate also saw five slew and
eleven capacitance pins on the rerouted nets) and the hold miss (one hold buffer; the repair found 97 endpoints
inside the 0.10 ns margin and could not bring every one to it, RSZ-0064). Its route's antenna round added 7 diodes,
one of which took a net over the fanout limit again; pass 2 had nothing to do in the shift mode, and pass 3 repaired
that net with one buffer, whose whole-block route took 1,149 s and the clock nets' second route 584 s. Each route
left 97 and 70 trunk clock nets with a segment reduced to a single point, and one round of routing them again whole
left none. No pass found an open net. The stage took 4,748 s (1 h 19 min; r15 4,449 s). Pass 3's own record is
overwritten by the combined report (reports/10_eco.txt); the figures above for pass 3 are from its log.

The combined report:

.. code-block:: text

    mode  database        corner   slew    cap fanout setup_wns  setup_tns setup_failing  hold_wns   hold_tns hold_failing
    func  10_detail_route slow       0      0      4     0.000      0.000        0     0.000      0.000        0
    func  10_detail_route fast       0      0      4     0.000      0.000        0    -0.001     -0.001        1
    func  10_eco          slow       0      0      0     0.000      0.000        0     0.000      0.000        0
    func  10_eco          fast       0      0      0     0.000      0.000        0     0.000      0.000        0
    shift 10_detail_route slow       0      0      6     0.000      0.000        0     0.000      0.000        0
    shift 10_detail_route fast       0      0      6     0.000      0.000        0     0.000      0.000        0
    shift 10_eco          slow       0      0      2     0.000      0.000        0     0.000      0.000        0
    shift 10_eco          fast       0      0      2     0.000      0.000        0     0.000      0.000        0

The two shift-mode fanout pins that remain are not in the functional mode (r15 left one); sign-off's ``electrical``
check judges them (below). Finish took 197 s and the GDS 36 s.

Sign-off
--------

``signoff run signoff/cmcu.toml -j 6 --record`` (signoff 1.6d) on the final database, started by ``make signoff``
at about 17:53 UTC once the GDS was written, with the project's lanes beside it:

.. code-block:: text

    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 24 s
    PASS  structure    7 of 7 items passed, 72 s
    PASS  placement    3 of 3 items passed, 132 s
    PASS  antenna      1 of 1 items passed, 230 s
    PASS  equiv        6 of 6 items passed, 256 s
    PASS  bench        14 of 14 items passed, 300 s
    PASS  grid         7 of 7 items passed, 382 s
    PASS  coverage     3 of 3 items passed, 479 s
    PASS  parasitics   3 of 3 items passed, 650 s
    PASS  crossings    12 of 12 items passed, 661 s
    PASS  electrical   19 of 19 items passed, 664 s
    FAIL  slack        41 of 42 items passed, 696 s
            fail setup/func/slow_1p08V_125C: -0.01613 ns (at least 0), u_nco.address_q[3]$_DFF_PN0_/Q to
            u_nco.magnitude_q[5]$_DFF_PN0_/D; 1 of 17408 endpoints miss, by 0.01613 ns in all
    PASS  corners      12 of 12 items passed, 702 s
    PASS  power        4 of 4 items passed, 901 s
    PASS  exceptions   3 of 3 items passed, 964 s
    PASS  clocks       22 of 22 items passed, 964 s
    PASS  constrained  19 of 19 items passed, 964 s
    PASS  sdc          21 of 21 items passed, 965 s
    PASS  routing      6 of 6 items passed, 980 s
    PASS  macros       15 of 15 items passed, 986 s
    PASS  ir           2 of 2 items passed, 1104 s
    PASS  lvs          12 of 12 items passed, 1604 s
    PASS  gatesim      20 of 20 items passed, 2178 s
    PASS  rtl          6 of 6 items passed, 2808 s
    PASS  mutants      2 of 2 items passed, 3202 s
    PASS  drc          3 of 3 items passed, 4871 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF FAIL cmcu (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

The run ended at 19:14 UTC. runs/signoff.csv holds its record: worst setup -0.016 ns, worst hold +0.034 ns (r15:
+0.051 and +0.029 ns), power 61.4 mW, cell area 1,321,342 um2, wire length 4,450,430 um. Static IR drop is 0.10% on
``VDD`` and 0.07% on ``VSS``; coverage and mutants pass with the survivors of r15 (19, 22, 30, 112).

The one miss is a path of the NCO's magnitude lookup (sign-off's report at the slow corner): the launch clock
reaches ``u_nco.address_q[3]`` at 2.125 ns and the capture clock ``u_nco.magnitude_q[5]`` at 1.927 ns, the two sharing
the tree down to ``clkbuf_4_0_0_mclk_regs``; the data path has 18 stages, among them a ``sg13g2_nor2_1``
(``_098142_``) driving 86 fF in 1.03 ns with a 1.1 ns slew. The flow's extraction read the path at +0.019 ns (slack
table), 0.035 ns more optimistic than sign-off's, whose maximum RC takes the extracted capacitance times 1.12. The
ECO stage adds setup repair to a pass only when its extraction reads a miss (its repair keeps 0.05 ns of margin), so
passes 1 and 3, which ran for fanout and hold, did not size this path. On r16's final database, taking ``_098142_``
to ``sg13g2_nor2_2`` reads the path at +0.23 ns on the flow's extraction (not legalized, routed or signed off; read
in a session of its own after the run ended). The miss stands in signoff/pending (row ``cmcu:slack``). Trial r16e ran the first ECO pass
again from r16's routed database with setup repair added to it (flow/eco.tcl changed in the trial's copy only, 12
threads, after the run): ``repair_timing`` upsized one cell, the pass's extraction read ``mclk`` setup at +0.134 ns
at the slow corner with hold met, and the pass took 2,635 s; it was not finished or signed off, and the flow is
unchanged.

The project's own checks in the same ``make signoff``, whose last line counts them with sign-off (9 passed, 1 failed,
the failure being the sign-off run):

- scan flush of the routed netlist: 8 chains (1,013 or 1,014 flops on ``mclk``, 1,458 on ``hclk``), 0 of 1,547 bits
  wrong in each;
- four-state reset run: 6,157 samples, none with an unknown output;
- view check at slow, typical and fast (122 checks a corner), and its self-test (the changed arc rejected);
- slack table, no pair of clocks missed in either mode at any corner on the flow's extraction
  (runs/r16-slack-table.txt), and its self-test;
- spare cell report: 147 clusters, 1,617 cells, none used, every input tied, every standard cell within 151 um of a
  cluster; and its self-test;
- clock report on the final database with its extraction: passes, 23 of 23 checks at each corner
  (runs/r16-clock-report.txt). ``mclk`` skew 0.548 ns slow and 0.249 ns fast (earliest sink a register at
  1.683 ns, latest 2.231 ns at the slow corner), worst crossing skew 0.303 ns, SRAM clock leads:

==============  ==========================  ==========================
SRAM            least / greatest, slow      least / greatest, fast
==============  ==========================  ==========================
``u_hist[0]``   0.320 / 0.326               0.131 / 0.133
``u_hist[1]``   0.323 / 0.327               0.132 / 0.134
``u_hist[2]``   0.322 / 0.330               0.131 / 0.135
``u_kram_a``    0.262 / 0.272               0.102 / 0.109
``u_kram_b``    0.281 / 0.297               0.110 / 0.117
``u_log``       0.288 / 0.301               0.111 / 0.119
==============  ==========================  ==========================

The SRAM clock pins arrive at 1.73 to 1.90 ns at the slow corner (r15 1.53 to 1.92 ns), no longer the domain's
earliest sinks. ``u_kram_a``'s fast-corner lead keeps 2 ps inside its window, as in r15 (3 ps).

Time
----

``make signoff`` ran from 14:52:35 to 19:14:40 UTC (4 h 22 min on 12 threads; r15 4 h 08 min):

==========================  ==========  ==========
Part                        r16 (s)     r15 (s)
==========================  ==========  ==========
to detailed routing         5,845       5,800
ECO stage                   4,748       4,449
finish and GDS              233         196
sign-off and lanes          4,899       4,453
==========================  ==========  ==========

Sign-off's ``drc`` took 4,871 s (r15 4,426 s); the layout pictures were drawn on cores 12 to 14 in its first
minutes, and nothing else ran beside it.

What was not run or not checked
-------------------------------

- The SRAM lead offsets still come from trial r15t on this placement; they were not checked on another placement.
- The skew reserve of 0.45 ns was set from r15's figures and tried once (r16t, then r16); no other value was run.
- Two branches (``u_hist[0]``, ``u_hist[2]``) found no tree net early enough and stayed 0.065 and 0.097 ns late on
  the estimate; the stage does not widen its search or add a tree buffer for them.
- Detailed routing's antenna rounds were left to load nets over the fanout limit, and the ECO stage repaired them.
- ``drc`` did not check metal density, and the SRAMs are black boxes in it.
- The release bars (``signoff run --release``) were not run on r16's database.

Release
-------

The run ends SIGNOFF FAIL on one setup endpoint (-0.016 ns) from one clean ``make signoff`` of f0c8f58 with an empty
``build/``, and every one of the project's own checks passes, the clock report included. The README declares release
1.2 at f0c8f58 from it, not signed off; the miss is in signoff/pending with its cause.
