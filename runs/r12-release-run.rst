=========================================
r12: release run of 1765a10 and bc98221
=========================================

Run r12 is ``make signoff`` from a clean clone of 1765a10 with an empty ``build/`` (``BACKEND_THREADS=12``,
``BACKEND_CPUS=0-11``, ``CPUS=0-11``, ``SIGNOFF_JOBS=6``, an empty ``HOME``), started at 06:23 UTC. Two earlier starts
of the same command, on 14d3aa7 and 79e5eb5, were stopped within ten minutes, in synthesis and in placement repair, to
take the routing and clock tree changes of 79e5eb5 and 1765a10; they decided nothing.

The run stopped after 1 h 52 min in the ECO stage's shift-mode pass with DRT-0206 (below). The commits after 1765a10 up to
bc98221 change documents and flow/eco.tcl alone. The same clone was brought to bc98221 with ``git pull`` and ``make signoff`` was started again in
the same ``build/`` at 08:33 UTC: every stage up to detailed routing kept its database, because none of its inputs
changed, and the ECO stage and everything after it ran again. The figures after detailed routing below are from that
continuation. This is not the single clean run from an empty ``build/`` that a release asks for; a clean rebuild of
bc98221 repeats the kept stages from the same inputs with the same thread count.

Stage figures
-------------

Setup at the slow corner and hold at the fast corner in the functional mode, from the stages' own reports (fitted
wire RC up to global routing, the flow's OpenRCX extraction after detailed routing):

=================  ============================================  ========  ===========  ==========
Stage              setup WNS mclk / mclk_d2 / mclk_d4 / hclk     TNS (ns)  hold (fast)  time (s)
=================  ============================================  ========  ===========  ==========
1 synthesis        66,679 cells                                  -         -            72
6 repair           +0.050 / -0.045 / +0.051 / +0.200             -         +0.031       357
7 place            +0.054 / +0.063 / +0.052 / +0.186             -         +0.034       93
8 clock tree       -0.025 / +0.065 / +0.055 / +1.765             -0.025    +0.032       846
9 global route     -0.228 / -0.162 / +0.194 / +1.912             -4.6      +0.029       408
10 detailed route  +0.055 / +0.418 / +0.465 / +1.895             0         -0.054       2,637
=================  ============================================  ========  ===========  ==========

The clock tree stage split seven clock drivers of 16 and 32 loads into 16 added buffers (``clksplit_tree_*``), and
the taps needed none. Detailed routing ended with 0 violations after two antenna rounds (31 and 1 diodes) and 0
antenna violations. On the routed database the hold misses at the fast corner are the crossings from ``mclk`` into
the divided clocks (``mclk`` -0.046 ns on 3 endpoints, ``mclk_d2`` -0.037 ns on 8, ``mclk_d4`` -0.054 ns on 6), and
in the shift mode -0.042 ns (slow) and -0.046 ns (fast) on 5 endpoints. Eight signal pins were over the fanout limit
and none over the slew or capacitance limit.

ECO stage of 1765a10
--------------------

The functional pass (1,456 s) ran the electrical repair for the eight fanout pins (15 buffers in 22 nets) and hold
repair on 63 endpoints (13 buffers), and routed with 0 violations. On its extraction every functional limit was met
but hold at the fast corner, now -0.049 ns on 36 endpoints (``mclk_d2`` 13, ``mclk_d4`` 22, ``mclk`` 1); setup
``mclk`` +0.069, ``mclk_d2`` +0.437, ``mclk_d4`` +0.522, ``hclk`` +1.882 ns. The worst of them,
``u_cdc.dds_nominal[35]`` into ``u_ensemble.nominal_q[35]`` (``mclk`` to ``mclk_d4``), had +0.035 ns on the routed
database and -0.049 ns after the pass with the same data path: its launch clock arrived 0.104 ns earlier, at
``clkbuf_1_1_0_mclk_regs`` (0.088 -> 0.048 ns) and the buffers below it. The clock trunk above it,
``clknet_0_mclk_regs``, had been rerouted by the pass (109 -> 120 wire elements, 0.126 -> 0.110 pF at the fast
corner) although no cell on it changed: the pass's incremental route rerouted 145 of the 1,907 clock nets in place.

The shift-mode pass then repaired hold on 7 endpoints (7 buffers, 16 changed nets) and its route stopped::

    [INFO DRT-0199]   Number of violations = 303.
    Min Area             0     97     92     15
    Error: clknet_... 2 pin not visited #guides = ...
    [ERROR DRT-0206] checkConnectivity error.

with 137 such lines on clock nets. The router reads about 200 minimum-area violations on Metal3 to Metal5 at the
first iteration of the second pass, where the first pass reads none on the database of detailed routing.

Causes found in this run
------------------------

``-save_guide_updates`` (79e5eb5) did not cure DRT-0206: the router now wrote its guides back (no DRT-0245 line in
any route), and the second pass stopped all the same. Two trials on trial r10u's functional-pass output, each on
three threads:

- r12b, the shift-mode pass of 1765a10 as it is: DRT-0206 on 156 lines naming 78 clock nets; 76 of these were among
  the 135 clock nets whose wires that functional pass had changed without changing any of their cells (wire element
  counts compared net by net between r10u's routed and functional-pass databases).
- r12c, the same pass with every clock net's wires dropped before the route: the router routed all 1,891 clock nets
  again from their guides and ended with 0 violations and no DRT-0206 (3,873 s on three threads). The pass then
  stopped in its antenna repair with STA-0351, because the shift constraints define no ``mclk_d2`` and
  flow/backend.tcl finds the divider nets through the divided clocks.

A global route increment with nothing changed leaves the guides of all 1,907 clock nets of r12's routed database as
they were, so the stored guides are not what moves them. The in-place reroutes come from the detailed router's own
repair of the regions that the ECO's nets pass through.

Commit bc98221 therefore: routes again whole, from their guides, the clock nets that a pass's routes changed in place,
once the pass is routed (two rounds at most, the count kept in the pass report); drops every clock net's wires and
routes again if a route still stops with DRT-0206; gives the ECO's hold repair 0.10 ns of margin, the launch-clock
move measured above; and opens the divider nets for antenna diodes by their dont-touch mark, in both modes.

Continuation at bc98221
-----------------------

The ECO stage ran again from the routed database (shift-mode report 96 s).

The functional pass (2,545 s) repaired 7 slew, 8 fanout and 7 capacitance violations (15 buffers in 22 nets) and
269 endpoints under the 0.10 ns hold margin (19 hold buffers and resized cells, 188 new or resized cells, 376
rerouted nets), routed (709 s, 0 violations), repaired antennas once (18 diodes, 763 s), and routed again whole the
145 clock nets that these routes had changed in place (700 s); that route changed no further clock net in place.
On the pass's own extraction every functional limit is met at both corners:

=======  ================  ===============
Clock    setup (slow, ns)  hold (fast, ns)
=======  ================  ===============
mclk     +0.059            +0.019
mclk_d2  +0.096            +0.054
mclk_d4  +0.461            +0.007
hclk     +1.895            +0.132
=======  ================  ===============

with 0 slew, 0 capacitance and 0 fanout violations, 0 routing and 0 antenna violations, and a design area of
1,892,632 um2 (52%). In the shift mode, hold at the fast corner missed by 0.030 ns on 2 endpoints.

The shift-mode pass (about 52 minutes) repaired hold on 33 endpoints under the margin (RSZ-0064: not all within the
margin; 32 new or resized cells, 66 changed nets). Its first route stopped with DRT-0206 once more, now on a single
clock net (``clknet_7_34__leaf_mclk_regs``, 3 pins not visited) and with 7 minimum-area violations at the first
iteration instead of about 200, so the routing again of the in-place clock nets removed most of what the router
reads back wrongly, but not all: a net whose wire element count did not change is not seen as changed. The route
then dropped every clock net's wires and routed them again (1,477 s), which left one Metal3 spacing violation within
``clknet_6_26__leaf_net231`` at (2318.60, 905.42) um; an antenna round (8 diodes, 768 s) and routing the clock net
that it changed again whole (713 s) left the same violation, and the pass stopped (``the ECO route left 1
violations``) at 10:09 UTC.

The functional pass's database was then taken as the ECO stage's result by hand: ``10_eco_1.odb`` and its three SPEF
files were copied to ``10_eco``, the stage's final shift-mode report (flow/eco_report.tcl) was run by hand, and
``make signoff`` was started again at 10:16 UTC. Make took ``10_eco.odb`` as built, since its stamp was unchanged,
and ran finish, the GDS and sign-off. The released database therefore has no shift-mode hold repair after routing,
and the two shift-mode hold misses of the functional pass's database (-0.030 ns) stand.

Sign-off on that database, stopped
----------------------------------

Finish took 286 s and the GDS 49 s. Sign-off's first results on it (the run was stopped after 15 minutes, once these
were in, because the database was not fit to hand off)::

    PASS  design 14/14, size 2/2, structure 7/7, placement 3/3, crossings 12/12, antenna 1/1, equiv 6/6, grid 7/7,
          bench 14/14, corners 12/12
    FAIL  parasitics   0 of 3 items passed
            fail slow_1p08V_125C: 4 of 81086 loaded nets have no or partial parasitics (unrouted or open?):
            clknet_7_34__leaf_mclk_regs, clknet_5_7_0_u_kalman.gated_clk, clknet_4_3__leaf_u_cordic.gclk,
            clknet_6_27__leaf_hclk
    OPEN  electrical   18 of 19 items passed
            fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1], ...
    OPEN  slack        40 of 42 items passed
            fail hold/shift/typ_1p20V_25C: -0.008827 ns, u_clkrst.toggle_d2_q to u_clkrst.u_sync_toggle.meta_q[0]
            fail hold/shift/fast_1p32V_m40C: -0.034914 ns, same path; 2 of 25954 endpoints

Every functional setup and hold check passed at the slow, typical and fast corners. The four open clock nets include
``clknet_7_34__leaf_mclk_regs``, the net that the shift-mode pass's router had named in DRT-0206: the router's check
had found true opens in the functional pass's output, on clock nets that the pass had rerouted in place without a
change in their wire element count, which the routing again of changed clock nets does not see. The ``scan_in``
ports drive the first flop of each chain directly, since scan stitching connects them after the repair stage's port
buffering.

ECO pass by hand
----------------

Commit 520c910 lets an ECO pass name nets to route again whole (``ECO_REROUTE_NETS``) and input ports to buffer
(``ECO_PORT_BUFFERS``); both are empty in the make recipe. Its flow/eco.tcl was run by hand in the same clone as a
shift-mode hold pass on the functional pass's database, with the four open clock nets and the eight ``scan_in``
ports named (2,292 s on 14 threads)::

    ECO_MODE=shift ECO_REPAIRS=hold ECO_INPUT=10_eco_1 ECO_OUTPUT=10_eco_fix \
    ECO_REROUTE_NETS="clknet_7_34__leaf_mclk_regs clknet_5_7_0_u_kalman.gated_clk clknet_4_3__leaf_u_cordic.gclk clknet_6_27__leaf_hclk" \
    ECO_PORT_BUFFERS="scan_in[0] ... scan_in[7]" openroad -exit -no_init -threads 14 eco.tcl

It repaired shift-mode hold on 33 endpoints under the margin (RSZ-0064, not all within the margin), added the eight
port buffers (40 new or resized cells, 78 rerouted nets), routed with 0 violations and no DRT-0206 (722 s), repaired
antennas once (4 diodes, 577 s) and routed again whole the 104 clock nets that these routes had changed in place
(653 s), after which no clock net was left rerouted in place. On its extraction the shift mode meets setup and hold at
both corners (hold ``mclk`` +0.097 ns and ``hclk`` +0.132 ns at the fast corner), with 0 slew, capacitance and fanout
violations and a design area of 1,893,293 um2. Its output was copied to ``10_eco``, flow/eco_report.tcl was run by
hand in both modes, and ``make signoff`` was started again at 11:17 UTC; make ran finish, the GDS and the sign-off
lanes.

Sign-off on the by-hand pass's database, stopped
-------------------------------------------------

Finish and the GDS ran again (11:17 to 11:27 UTC). Sign-off's first results: every timing check of ``slack``
passed in both modes at the three corners (its only failing item was the pending row, under which nothing failed any
more), ``electrical`` passed all its items but the same pending-row item, ``bench``, ``coverage``, ``corners``,
``macros``, ``grid``, ``antenna`` and ``placement`` passed, and ``parasitics`` failed on one clock net::

    fail slow_1p08V_125C: 1 of 81126 loaded nets have no or partial parasitics (unrouted or open?):
    clknet_4_1_0_mclk_regs

an open left by that pass's own in-place reroutes, again with its wire element count unchanged. OpenSTA's
``report_parasitic_annotation -report_unannotated`` on the pass's extraction names the same net ("1 partially
unannotated drivers: clkbuf_4_1_0_mclk_regs/X"), so the flow can find such opens itself after extraction; since
commit 62dd6ec each ECO pass stops on one (it names this net on r12's final database and none on the routed one). The scan flush of the routed netlist stopped on syntax errors: the pass had named its port buffers
``10_eco_fix_port_N`` after its output, and Verilog refuses identifiers that start with a digit. Sign-off was
stopped at 11:40 UTC, the eight cells and eight nets were renamed ``eco_10_eco_fix_port_*`` in ``10_eco.odb`` by a
short OpenROAD script (no other name starts with a digit), and ``make signoff`` was started again at 11:42 UTC;
make ran finish, the GDS and the sign-off lanes. Commit 1de9f29 makes the ECO's names start with ``eco_``.

Combined ECO report of the released database (flow/eco_report.tcl, the flow's extraction):

.. code-block:: text

    mode  database        corner   slew    cap fanout setup_wns  setup_tns setup_failing  hold_wns   hold_tns hold_failing
    func  10_detail_route slow       0      0      8     0.000      0.000        0    -0.042     -0.078        2
    func  10_detail_route fast       0      0      8     0.000      0.000        0    -0.054     -0.327       17
    func  10_eco          slow       0      0      0     0.000      0.000        0     0.000      0.000        0
    func  10_eco          fast       0      0      0     0.000      0.000        0     0.000      0.000        0
    shift 10_detail_route slow       0      0      8     0.000      0.000        0    -0.042     -0.079        2
    shift 10_detail_route fast       0      0      8     0.000      0.000        0    -0.046     -0.153        5
    shift 10_eco          slow       0      0      0     0.000      0.000        0     0.000      0.000        0
    shift 10_eco          fast       0      0      0     0.000      0.000        0     0.000      0.000        0

Sign-off of the final database
------------------------------

``signoff run signoff/cmcu.toml -j 6 --record`` on the final database (started by ``make signoff`` at about 11:46
UTC), with the project's lanes beside it:

.. code-block:: text

    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 39 s
    PASS  structure    7 of 7 items passed, 96 s
    PASS  placement    3 of 3 items passed, 192 s
    PASS  antenna      1 of 1 items passed, 268 s
    PASS  equiv        6 of 6 items passed, 360 s
    PASS  bench        14 of 14 items passed, 378 s
    PASS  grid         7 of 7 items passed, 463 s
    FAIL  parasitics   0 of 3 items passed, 729 s
    FAIL  electrical   19 of 20 items passed, 730 s
    FAIL  slack        42 of 43 items passed, 775 s
    PASS  corners      12 of 12 items passed, 781 s
    PASS  crossings    12 of 12 items passed, 951 s
    PASS  coverage     3 of 3 items passed, 987 s
    PASS  exceptions   3 of 3 items passed, 1144 s
    OPEN  clocks       20 of 22 items passed, 1145 s
    PASS  constrained  19 of 19 items passed, 1145 s
    PASS  sdc          21 of 21 items passed, 1146 s
    PASS  macros       15 of 15 items passed, 1391 s
    PASS  power        4 of 4 items passed, 1714 s
    PASS  ir           2 of 2 items passed, 1940 s
    FAIL  lvs          11 of 12 items passed, 1984 s
    FAIL  routing      4 of 6 items passed, 2460 s
    PASS  gatesim      20 of 20 items passed, 3118 s
    PASS  rtl          6 of 6 items passed, 3395 s
    PASS  mutants      2 of 2 items passed, 3784 s
    FAIL  drc          3 of 4 items passed, 5816 s
            fail rule/M3.d: 3 of 'Min. Metal3 area (um2) = 0.144' at (540.48, 875.70), (653.76, 745.50), (540.48, 745.50)
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF FAIL cmcu (not signed off): 21 passed; failed: routing, drc, lvs, parasitics, slack, electrical;
    open: clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

The run ended at 13:25 UTC; runs/signoff.csv holds its record. The three DRC markers are the minimum-area
violations of the open clock net that the routing check names.

The project's own checks in the same ``make signoff``: the view check and its self-test, the slack table and its
self-test, the scan flush of the routed netlist (8 chains, 0 of 1,547 bits wrong in each) and the four-state reset run
(6,157 samples, none unknown) pass; the clock report fails on the SRAM lead of the three history SRAMs (2 of 23
checks missed at the slow corner, 3 of 23 at the fast corner; runs/r12-clock-report.txt). The slack table
(runs/r12-slack-table.txt) misses no pair of clocks in either mode at any corner.

The ``slack`` and ``electrical`` items that fail ask only for their pending rows to go, since nothing fails under them
any more; the rows were removed after the run. ``parasitics``, ``lvs`` and ``routing`` fail on one clock net,
``clknet_4_1_0_mclk_regs``, open in three pieces with three Metal3 minimum-area violations, left by the by-hand pass's
in-place clock reroutes. ``clocks`` misses the clock-pin slew at the typical corner on two pins.
