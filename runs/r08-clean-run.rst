======================================================
r08: clean run of 105ef93, stopped in detailed routing
======================================================

Run r08 is ``make signoff`` from a clean clone of 105ef93 with an empty ``build/`` (``BACKEND_THREADS=8``,
``CPUS=4-14``). It carries every change after release 1.0: the corrected RTL, the Kalman band, the SRAM pin cells,
the 400 um wire limit with 30% slew and capacitance margins, the wire RC fitted to r07's extraction, and the ECO stage
in the chain. The session ended with the run in detailed routing, so it has no extraction, no GDS and no sign-off.
The figures below are the stages' own reports.

Stage figures
-------------

Setup at the slow corner and hold at the fast corner, in the functional mode, on the stages' estimates (fitted RC):

=================  ============================================  ========  ===========  =================
Stage              setup WNS mclk / mclk_d2 / mclk_d4 / hclk     TNS (ns)  hold (fast)  design area, util.
=================  ============================================  ========  ===========  =================
6 repair           +0.030 / +0.053 / +0.059 / +0.154             0         +0.030       not reported
7 place            -1.117 / -0.013 / +0.013 / +0.190             not kept  +0.038       1,790,688, 49%
8 clock tree       -0.787 / +0.056 / +0.026 / +2.723             -8.3      +0.030       1,910,734, 52%
9 global route     -3.865 / -1.120 / +0.049 / +2.653             -204.8    +0.033       1,950,336, 53%
=================  ============================================  ========  ===========  =================

Global routing had no overflow (30% of the resources used) and no antenna violation after repair. ``hclk`` now has
2.65 ns to spare where r07 missed ``hrdata`` by 0.45 ns, because ``hrdata`` leaves a flop. Insertion delay at global
routing reached 2.815 ns to ``mclk`` sinks at the slow corner (limit 2.7), with a spread of 0.706 ns.

Causes
------

The worst path at global routing runs from the operand select register ``u_kalman.pick_a_q[0]`` through the operand
multiplexer and the partial products into ``u_kalman.u_mac.partial_q[54]``, with 10.7 ns of data path in the 8.146 ns
cycle::

    2    0.091    1.637    1.366    4.810 v _090119_/Y (sg13g2_nand4_1)
    2    0.083    1.081    0.918    9.469 ^ _092374_/X (sg13g2_xor2_1)
                                     -3.39   slack (VIOLATED)

Two size-1 gates drive 80 to 90 fF with slews of 1.1 and 1.6 ns. Both stay under the slew limit with its 30% margin
(1.75 ns), so repair_design leaves them, and setup repair did not resize them. Setup repair at global routing
estimated -1.754 ns when it ended, and the nets that it changed read -3.865 ns once routed again.

The wire limit works against timing. The resizer warns that a limit under 1,372 um adds delay::

    [WARNING RSZ-0065] max wire length less than 1372u increases wire delays.
    [INFO RSZ-0037] Found 936 long wires.

At placement and again at global routing (566 long wires) it put chains of repeaters into nets that a single strong
driver would have served, such as the ``wire15632`` and ``wire15631`` buffers on the worst path. The trials of r08 lost
0.5 ns at global routing against r07 with the same estimates, which this likely explains.

Not run
-------

Detailed routing, the ECO stage, finish, the GDS, the project's checks and sign-off did not run to their end in the
session, so no figure here has been extracted. The front-end databases of the run's build folder were rewritten once
during the run by a picture command started from another checkout with the same flow files, whose content records name
their inputs by other paths. The clock tree and global routing had read the run's own placement before that.

What follows
------------

The wire limit goes back to at least the resizer's 1,372 um, and setup repair gets gate sizing on slews above a
tighter bound on the operand multiplexer's nets, judged at global routing before detailed routing starts.
