===========================================
r07 ECO: the ECO stage on the r07 database
===========================================

The routed database of r07 (``10_detail_route.odb`` of the clean rebuild of ae22ae9, with its slow, typical and fast
SPEF) was copied into a build folder of its own, and ``make eco`` was run on it at commit cf00329 with
``BACKEND_THREADS=4``, the routed database taken as given (``-o``). The ECO now sits between detailed routing and
finish, and finish reads ``10_eco.odb``. Only the first functional pass ran through. The second functional pass and
the shift-mode hold pass were not run, because the first one alone took 2 h 11 min.

Cause of GRT-0703
-----------------

On the r07 database the stage stopped in setup repair::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The guides of the routed database are loaded: ``grt::have_routes`` is 1 once it is read, and each of its 80,964
routed nets has guides. A backtrace at the error gives the path to it::

    grt::GlobalRouter::findTopLayerOverPosition
    grt::GlobalRouter::connectRouting
    grt::GlobalRouter::mergeNetsRouting
    odb::dbNet::mergeNet
    rsz::UnbufferMove::removeBuffer
    rsz::RepairSetup::repairEndpoint

Setup repair removed ``fanout4259`` (``sg13g2_buf_16``) between ``net11543`` and ``net4259``. The removal merges the
two nets, and with the incremental global route open the router joins their routes at the buffer's pins. It found no
segment at (1321.2, 1090.8) um, the centre of the routing cell that holds ``fanout4259/A``. The guides of both nets
cover every pin of the two nets, and the same removal goes through at once after ``global_route -start_incremental``
on the routed database, on it with the two nets' wires dropped, and on ``9_global_route.odb``. After repair_design and
15 iterations of setup repair it fails, and after ``global_route -end_incremental`` and a new
``-start_incremental`` it goes through again. The incremental router brings the routes of the nets that repair touches
up to date only when the increment ends, so a buffer removal in between merges stale routes. Fillers play no part,
because finish places them after this stage.

The check also found 723 pins of the routed database outside their own net's guides, for example ``_064927_``
(``sg13g2_a21oi_2``), whose four pins all lie outside. They did not cause the stop, and detailed routing had
connected them.

Fix
---

Setup repair in the ECO runs with ``-skip_buffer_removal``. On r06 buffer removal took out three buffers, so little
is lost. Each ECO pass now opens its input with the SPEF read ahead of the constraints, as sign-off does, and the
shared preamble (``open_backend_stage``) opens every back-end stage. The stage runs three passes:

====  =====  ================================  ====================================
Pass  Mode   Repairs                           Input
====  =====  ================================  ====================================
1     func   slew, capacitance, fanout, setup  ``10_detail_route``
             at the slow corner, hold at the
             fast corner
2     func   the same, on the first pass's     ``10_eco_1``
             extraction
3     shift  hold                              ``10_eco_2``, output ``10_eco``
====  =====  ================================  ====================================

Because each pass reroutes the whole block, the second functional pass was then taken out of the chain (56507c2):
the stage now runs pass 1 and the shift-mode hold pass on its output, so that a clean rebuild fits in a working day.

A pass with nothing to repair hands its input on unchanged. Each pass that repairs legalizes the new and resized cells
with the rest locked, routes the changed nets again, repairs antennas, stops on routing violations or open nets and
extracts again. The last step times ``10_eco`` in the functional mode and writes ``reports/10_eco.txt`` with both
modes before and after. The second pass was first meant to repair slew, capacitance and hold only. It now repairs
setup too, for the reason given under Results.

Results
-------

The figures are the stage's own (``report_limits_and_slack``) on the SPEF of r07 and on the first pass's fresh
extraction, with the slow and fast corners loaded together. Slew, capacitance and fanout count pins at the slow
corner, and a WNS of 0 means met.

===================================  ===============  ===============
Functional mode                      r07 routed       After pass 1
===================================  ===============  ===============
slew violations                      111              3
capacitance violations (slow/fast)   27 / 3           1 / 0
fanout violations                    29               9
setup WNS, slow (ns)                 -2.404           -1.903
setup TNS, slow (ns)                 -412.1           -522.6
setup failing endpoints              818              937
hold WNS, fast (ns)                  -0.135           -0.002
hold TNS, fast (ns)                  -1.019           -0.003
hold failing endpoints               29               2
routing violations                   0                0
antenna violations                   0                0
design area (um2)                    1,885,812        1,891,934
===================================  ===============  ===============

===================================  ===============  ===============
Shift mode                           r07 routed       After pass 1
===================================  ===============  ===============
hold WNS, slow (ns)                  -0.038           -0.055
hold WNS, fast (ns)                  -0.067           -0.083
hold TNS, fast (ns)                  -0.338           -0.174
hold failing endpoints, fast         16               4
setup WNS, slow (ns)                 0                0
===================================  ===============  ===============

Pass 1 resized 64 cells and added 172 buffers for slew, capacitance and fanout, resized 69 and added 116 for setup,
added 53 hold buffers and buffered 12 nets at their drivers. 473 cells were new or resized, none moved more than
64.8 um, and 973 nets were routed again. Each detailed route ended with 0 violations. The rerouted nets showed 22
antenna violations (44 diodes placed), and after the second route one more (1 diode).

By clock, setup at the slow corner went from -2.404 to -1.903 ns on ``mclk`` (TNS -407 to -520 ns), -0.821 to -0.170
ns on ``mclk_d4`` and -0.399 to -0.439 ns on ``hclk``, but from +0.100 to -0.493 ns on ``mclk_d2``. Of the 252 newly
failing endpoints, 215 start at the ``hclk`` reset synchronizer ``u_cdc.u_sync_hreset.q``. Repair_design split its
fanout of 10 with an ``sg13g2_buf_1`` (``fanout12326``) whose routed net came out at 0.25 pF and 1.58 ns of slew,
and each of those paths lost about 1.1 ns::

    3    0.171    1.080    1.034    2.944 ^ u_cdc.u_sync_hreset.q$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
    8    0.251    1.576    1.456    4.399 ^ fanout12326/X (sg13g2_buf_1)

The setup repair of the pass saw -1.437 ns on its estimates, and the route gave -1.903 ns. Repair_design, setup and
hold repair run again on the first pass's extraction, without routing, gave -0.234 ns on 13 endpoints in their own
estimate, with ``u_cdc.snap_m_q[50]`` at +0.79 ns. That is why the second pass repairs setup too. The shift-mode hold
repair on the same database, also without routing, placed 4 hold buffers and met hold at both corners in its
estimate.

Of the 29 hold misses at the fast corner before the ECO, 15 are ``dds_ftw`` outputs against ``dds_clk`` (-0.135 ns).
Sign-off, one corner a session, does not see them (its worst func hold was -0.014 ns), so part of the 53 hold buffers
most likely repairs misses that exist only with both corners loaded.

Run time
--------

==========================================  =========
Step (4 threads)                            Time
==========================================  =========
shift-mode report on the routed database    154 s
pass 1: opening, report, repair             420 s
pass 1: legalization and global route       12 s
pass 1: detailed route (pin access 11 min)  2,619 s
pass 1: antenna round 1, detailed route     2,315 s
pass 1: antenna round 2, detailed route     2,133 s
pass 1: extraction and report               about 180 s
pass 1 in total                             7,873 s
==========================================  =========

Every detailed route reruns pin access and searches the whole die (4,832 violations at 90% of the first iteration of
the first route), so a route costs 35 to 45 minutes on 4 threads however small the change. A pass with one antenna
round takes about 1.5 h, and the three passes together should take 4 to 6 h on 4 threads.

Unchecked
---------

The second functional pass and the shift-mode hold pass were not run through routing, so ``10_eco.odb``,
``reports/10_eco.txt`` and the stop on DRC count or open nets in those passes were not exercised. Their figures above
are estimates without routing, and the first pass's estimate was 0.47 ns optimistic. Neither finish, the GDS nor
sign-off ran on the ECO database, and the figures come from the flow's extraction, not from sign-off. The
pass-through of a pass with nothing to repair was not exercised, nor the retry on DRT-1231. The 723 pins outside
their guides were not traced to the stage that left them.
