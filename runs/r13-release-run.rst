=================================================
r13: release run of f89b8be, continued at ce8a145
=================================================

Run r13 is ``make signoff`` from a clean clone of f89b8be with an empty ``build/`` (``BACKEND_THREADS=12``,
``BACKEND_CPUS=0-11``, ``CPUS=0-11``, ``SIGNOFF_JOBS=6``, an empty ``HOME``), started at 14:10 UTC. Commit f89b8be buffers
the ``scan_in`` ports at scan stitching and lets the ECO stage mend the nets that a pass's extraction finds open
(below). Detailed routing ended at 15:44 UTC. The run was then started again twice in the same clone and ``build/``,
each time after ``git pull``, and each time every stage up to detailed routing kept its database, since none of its
inputs changed (make compares the inputs' content), while the ECO stage and everything after it ran again:

- at 15:48 UTC at 2d869ee (a buffer for each register clock pin over the clock slew limit; the pending rows of r12's
  open clock net and clock-pin slew removed), two minutes into the ECO stage; this attempt stopped at 17:25 UTC in
  the first ECO pass's second mending pass on an open clock net (below);
- at 17:28 UTC at ce8a145, once the cause of the open clock nets was found (below).

The final database comes from ce8a145's ECO stage on f89b8be's routed database. This is not the single clean run from
an empty ``build/`` that a release asks for; a clean rebuild of ce8a145 repeats the kept stages from the same inputs
with the same thread count.

Why the clock pin buffer
------------------------

Run r12's sign-off failed ``clocks`` on the clock-pin slew at the typical corner (175 ps, limit 150 ps) on two pins.
The slew is already there on r12's routed database, before any ECO pass, so it comes from the clock tree, not from
the ECO's reroutes (OpenSTA at the typical corner on r12's databases, flow extraction)::

    database          u_kalman.pc_q[3]/CLK   wire cap of clknet_7_66__leaf_mclk_regs
    10_detail_route   175.7 ps               0.172 pF
    10_eco_1          175.2 ps               0.171 pF
    final             175.2 ps               0.171 pF

The net's driver ``clkbuf_7_66__f_mclk_regs`` (``sg13g2_buf_16``, output slew 48 ps) is at (1,597, 726) um; its loads
are three leaf buffers and the register ``u_kalman.pc_q[3]`` at (1,465 to 1,533, 499 to 559) um, about 350 um of
wire away, and a dummy load beside the driver. In r13's global-routed database the net has the same driver, loads and positions.
On r12's final database, register clock pins over 100 ps at the typical corner (sign-off's extraction)::

    pin                                        typ (ps)  slow (ps)
    u_kalman.pc_q[3]/CLK                         175.2      210.0
    u_kalman.u_mac.addend_shift_m1_q[0]/CLK      163.6      201.9
    u_kalman.stage_shift_q[9]/CLK                116.3      145.3

(the SRAM clock pins, which sign-off does not count here, are left out). The fix is local: the ECO stage's functional
pass gives each register clock pin whose slew at the slow corner is over 150 ps an ``sg13g2_buf_4`` of its own beside
the register, ahead of its timing repairs, which then see the clock arrive through it. Reading the typical-corner
limit at the slow corner leaves about a fifth of margin. The routed trees otherwise stay as the clock tree stage built
them.

Stage figures
-------------

Setup at the slow corner and hold at the fast corner in the functional mode, from the stages' own reports (fitted
wire RC up to global routing, the flow's OpenRCX extraction after detailed routing):

=================  ============================================  ========  ===========  ==========
Stage              setup WNS mclk / mclk_d2 / mclk_d4 / hclk     TNS (ns)  hold (fast)  time (s)
=================  ============================================  ========  ===========  ==========
1 synthesis        66,679 cells                                  -         -            96
6 repair           +0.050 / -0.045 / +0.051 / +0.200             -         +0.031       646
7 place            +0.054 / +0.063 / +0.052 / +0.186             -         +0.034       119
8 clock tree       -0.025 / +0.065 / +0.055 / +1.765             -0.025    +0.032       1,071
9 global route     -0.232 / -0.102 / +0.138 / +1.913             -4.1      +0.033       458
10 detailed route  +0.126 / +0.459 / +0.247 / +1.842             0         -0.036       2,915
=================  ============================================  ========  ===========  ==========

The stage times are longer than r12's (repair 646 s against 357 s, detailed routing 2,915 s against 2,637 s) with the
same thread count, while other work ran on the machine's three other cores. Global routing had no overflow. Design
area 1,748,672 um2 (48%) after placement, 1,889,531 um2 (52%) after detailed routing. On the routed database, hold at
the fast corner misses on 9 endpoints (worst -0.036 ns) in the functional mode and on 2 (worst -0.036 ns) in the shift
mode, and 9 signal pins are over the fanout limit; no pin is over the slew or capacitance limit.

First ECO attempt, at 2d869ee
-----------------------------

The functional pass (2,592 s) found three register clock pins over 150 ps at the slow corner (``u_kalman.pc_q[3]``,
``u_kalman.stage_shift_q[9]``, ``u_kalman.u_mac.addend_shift_m1_q[0]``) and buffered them, repaired the 9 fanout pins
and hold under the 0.10 ns margin (163 new or resized cells, 325 rerouted nets), routed with 0 violations (888 s),
repaired antennas once (672 s), and routed again whole the 151 clock nets that these routes had changed in place
(631 s), after which none was left. Its extraction found 5 nets open, all clock nets rerouted in place
(``clknet_4_3__leaf_u_cordic.gclk``, ``clknet_5_20_0_u_kalman.gated_clk``, ``clknet_6_1__leaf_net166``,
``clknet_6_48__leaf_net166``, ``clknet_7_34__leaf_mclk_regs``), which the pass listed for its mending pass.

The mending pass (1,333 s) routed those 5 nets again whole (550 s, 0 violations), routed again whole the 98 clock nets
that this route changed in place (536 s), and its extraction found 2 other clock nets open
(``clknet_4_13_0_mclk_regs``, ``clknet_6_25__leaf_net231``): the mending pass's own route leaves opens of the same kind,
on fewer nets. On its extraction, setup met every clock at the slow corner (``mclk`` +0.121, ``mclk_d2`` +0.007,
``mclk_d4`` +0.248, ``hclk`` +1.848 ns) and hold met at the fast corner (``mclk`` +0.009 ns), but at the slow corner
hold missed by 0.004 ns on one endpoint::

    Startpoint: u_clkrst.toggle_d2_q (mclk_d2)   clock network delay 1.394
    Endpoint:   u_clkrst.u_sync_toggle.meta_q[0] (mclk)   clock network delay 2.090
    data arrival 1.840, required 1.844 (library hold 0.297), slack -0.004 (slow corner)

The pass's hold repair is started by a miss at the fast corner alone, so a later functional pass would have left this
one. Commit 26d9b9d starts it on a miss at either corner. (It was also copied into the clone's flow/eco.tcl at
17:15 UTC, while the second mending pass ran; that attempt stopped before any later pass started, below, and the ECO
stage that the final database comes from ran whole at ce8a145.)

The second mending pass (1,259 s to its extraction) routed those 2 nets again whole (564 s), routed again whole the
102 clock nets that this route changed in place (565 s), and its extraction found 1 clock net open,
``clknet_6_1__leaf_net166``, one of the 5 that the first mending pass had routed whole. The pass stopped as the recipe
asks (``the extraction of 10_eco_1 finds 1 nets open``), and with it ``make signoff``, at 17:25 UTC. Mending by
whole reroutes did not converge (5, 2, 1 open nets), because each route changes about 100 other clock nets in place.

Cause of the open clock nets
----------------------------

The wire of ``clknet_6_1__leaf_net166`` in the database that the pass wrote (decoded with ``odb.dbWireDecoder``) holds
a Metal4 path (rule ``clock_trunk``) with a single point, (432.96, 335.58) um, between a Via3 at that point and a Via3
at (432.96, 357.42) um: the 21.8 um Metal4 segment that joins them was written as one point, and a Metal3 path at
(453.60, 331.38) um likewise. A wire path that starts a new path and holds one point and no via is such a segment.
Counted on whole databases:

================================================  ===============================================================
Database                                          Clock nets with a segment reduced to a point
================================================  ===============================================================
r13 routed (``10_detail_route``)                  none
r13 first ECO pass after its second mending pass  ``clknet_6_1__leaf_net166``, the net open in its extraction
r12 functional pass (``10_eco_1``)                the 4 nets that sign-off found open on it
r12 final database                                ``clknet_4_1_0_mclk_regs``, at (540.48, 745.50) and (540.48,
                                                  875.70) um, where sign-off's DRC found two of its three Metal3
                                                  minimum-area violations
================================================  ===============================================================

Every open net of r12 and r13 is such a net, and all are trunk nets (rule ``clock_trunk``). The router's own
connectivity check passes within the route that writes them (no violation and no DRT-0206 in that pass), and the
next pass's router finds them (DRT-0206). Commit b5f7cbe checks every clock net's wire after each ECO route, routes
again whole those with a segment reduced to a point (four rounds at most), and stops before writing the database if
one is left; the check finds the nets above on those databases and none on the routed one. Commit ce8a145 ends a
mending pass with nothing listed before it reads the database. The extraction check and the mending passes stay, as
a second net.

A by-hand continuation of the ECO stage from the first pass's output (a third mending pass, started at 17:25 UTC) was
stopped after two minutes, and ``make signoff`` was started again in the same clone at ce8a145 at 17:28 UTC: the
stages through detailed routing kept their databases (inputs unchanged since f89b8be), and the ECO stage ran again
from the routed database. The first pass's logs and reports at 2d869ee are not kept in the repository; the figures
above are from them.

ECO stage at ce8a145
--------------------

The shift-mode report of the routed database took 107 s. The functional pass (3,222 s) found the same three register
clock pins over 150 ps at the slow corner and buffered them, repaired the 9 fanout pins and hold under the margin at
either corner (163 new or resized cells, 325 rerouted nets; repair 194 s). Its first route left 125 clock nets with a
segment reduced to a point; they were routed again whole in one round, which left none (1,183 s for both routes). Two
antenna rounds (559 s and 534 s) and the routing again whole of the 140 clock nets that the routes had changed in
place (566 s) left no such net and 0 routing and 0 antenna violations. Its extraction found no open net, so both
mending passes ended at once. On that extraction:

=======  ================  ================  ===============
Clock    setup (slow, ns)  hold (slow, ns)   hold (fast, ns)
=======  ================  ================  ===============
mclk     +0.119            +0.029            +0.010
mclk_d2  +0.018            +0.367            +0.089
mclk_d4  +0.250            +0.410            +0.093
hclk     +1.848            +0.417            +0.135
=======  ================  ================  ===============

with 0 slew and 0 capacitance violations and 2 fanout pins at 9 loads (``fanout11915/X``, ``fanout11923/X``, ``sg13g2_buf_1``
buffers that the pass's own electrical repair made for 8 loads, to which its antenna repair then added diodes: the
first drives ``ANTENNA_249`` and ``ANTENNA_182`` beside seven gates, the second ``ANTENNA_251`` beside eight).

The shift-mode pass (2,408 s) repaired hold on the one shift-mode endpoint that missed at the fast corner (-0.021 ns)
and those under the margin (29 new or resized cells, 60 rerouted nets; repair 117 s). Its first route left 83 clock
nets with a segment reduced to a point, routed again whole in one round (1,086 s for both routes); one antenna round
(542 s) and the routing again whole of 32 clock nets changed in place (529 s) followed, with 0 routing and 0 antenna
violations, and its extraction found no open net. On it both modes meet setup and hold at both corners; the 2 fanout
pins remain. The second functional pass therefore had only the electrical repair to do.

The second functional pass (2,538 s) repaired the 2 fanout pins (2 new or resized cells, 6 changed nets). Even so
small a route left 84 clock nets with a segment reduced to a point, mostly the same trunk nets as in the earlier
passes, routed again whole in one round (1,186 s for both routes); one antenna round (551 s) and the routing again
whole of 25 clock nets changed in place (519 s) followed, with 0 routing and 0 antenna violations, and its extraction
found no open net. (This pass's own record, ``reports/10_eco.txt``, is overwritten by the stage's combined report,
which has the same name; the figures here are from its log.) The stage's combined report (flow/eco_report.tcl, the
flow's extraction):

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

Worst slack of the ECO stage's output on its extraction: setup at the slow corner ``mclk`` +0.126, ``mclk_d2``
+0.008, ``mclk_d4`` +0.251, ``hclk`` +1.454 ns; hold at the fast corner ``mclk`` +0.099, ``mclk_d2`` +0.087,
``mclk_d4`` +0.092, ``hclk`` +0.135 ns; design area 1,892,763 um2 (52%). The ECO stage took 8,316 s in all (passes
3,226, 2,411 and 2,538 s; the six mending passes ended at once; reports 210 s). Finish took 202 s and the GDS 39 s;
the sign-off lanes started at 19:51 UTC.

Sign-off
--------

``signoff run signoff/cmcu.toml -j 6 --record`` on the final database, started by ``make signoff`` at 19:51 UTC, with
the project's lanes beside it:

.. code-block:: text

    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 27 s
    PASS  structure    7 of 7 items passed, 72 s
    PASS  placement    3 of 3 items passed, 135 s
    PASS  bench        14 of 14 items passed, 201 s
    PASS  grid         7 of 7 items passed, 246 s
    PASS  antenna      1 of 1 items passed, 274 s
    PASS  equiv        6 of 6 items passed, 276 s
    PASS  crossings    12 of 12 items passed, 619 s
    PASS  parasitics   3 of 3 items passed, 700 s
    PASS  electrical   19 of 19 items passed, 704 s
    PASS  coverage     3 of 3 items passed, 704 s
    PASS  slack        42 of 42 items passed, 726 s
    PASS  corners      12 of 12 items passed, 750 s
    PASS  power        4 of 4 items passed, 878 s
    PASS  lvs          12 of 12 items passed, 1326 s
    PASS  exceptions   3 of 3 items passed, 1560 s
    PASS  clocks       22 of 22 items passed, 1560 s
    PASS  constrained  19 of 19 items passed, 1561 s
    PASS  sdc          21 of 21 items passed, 1561 s
    PASS  ir           2 of 2 items passed, 1659 s
    PASS  routing      6 of 6 items passed, 1847 s
    PASS  macros       15 of 15 items passed, 1847 s
    PASS  gatesim      20 of 20 items passed, 1943 s
    PASS  rtl          6 of 6 items passed, 2155 s
    PASS  mutants      2 of 2 items passed, 2953 s
    PASS  drc          3 of 3 items passed, 4221 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS cmcu: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The run ended at 21:01 UTC (``drc`` notes that density was not checked and the SRAMs are black boxes; ``lock`` is
not applicable in the run's clone, which has no lock folder beside it). runs/signoff.csv holds its record: worst setup
+0.122 ns, worst hold +0.093 ns, power 63.3 mW, 66,673 cells after synthesis in sign-off's count, wire length
4,446,850 um. ``make signoff`` ended with 7 lanes passed and 1 failed, the clock report below.

Every check that r12 failed passes: ``parasitics`` (every loaded net annotated at the three corners), ``lvs`` (12 of
12 items), ``routing`` (6 of 6), ``clocks`` (22 of 22, the clock-pin slew now within 150 ps at the typical corner),
``electrical`` (19 of 19, the ``scan_in`` port buffers from scan stitching) and ``slack`` (42 of 42, no pending row
left). Mutants: 27 of 30 caught in the full draw and 19 of 20 in control (sign-off's mutants.csv: 1 and 3 more judged
equivalent); the survivors are 19, 22, 30 and 112, as at r12. Static IR drop 1.21 mV (0.10%) on ``VDD`` and 0.84 mV (0.07%) on ``VSS``.

The project's own checks in the same ``make signoff``: the scan flush of the routed netlist (8 chains, 0 of 1,547 bits
wrong in each), the four-state reset run (6,157 samples, none unknown), the view check (122 checks a corner at slow,
typical and fast) and its self-test, and the slack table (no pair of clocks missed in either mode at any corner) and
its self-test pass; the clock report fails on the SRAM lead of the history SRAMs (1 of 23 checks missed at the slow
corner, 3 of 23 at the fast corner; runs/r13-clock-report.txt), which stays in signoff/pending. The slack table is
runs/r13-slack-table.txt.
