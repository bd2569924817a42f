=========================================
r10: repair that survives legalization
=========================================

The r10 trials start from the synthesis, floorplan, scan and power grid of run r09 (commit 4a9a8c4) and run the later
stage scripts one by one on 6 threads (``BACKEND_THREADS=6``, cores 9 to 14, beside r09). Trial r10t takes the flow of
0685fe7 from global placement on, and r10u the flow of ceb3359 from detailed placement on, on r10t's repaired
database. They are trials, not clean runs: their figures judge the flow changes at placement, clock tree and global
routing.

Causes
------

Run r09 lost 1.2 ns between placement repair and detailed placement (its record gives the lines). Trial r10t placed
the history SRAMs' write data registers with their logic and removed the rebuffer chains before setup repair instead
of after it. Detailed placement then read -0.07 ns, but the clock tree stage still ended at -0.93 ns after reaching
+0.04 ns in its own repair.

On r10t's clock tree database, one setup repair was followed by a fresh estimate and then by legalization, with the
worst setup slack read at each step (1 thread, functional mode, slow corner)::

    start wns -1.197
    after repair wns -0.140
    after re-estimate, no legalization, wns -0.140
    after legalization wns -1.107

So the estimate is not the cause; legalization is. The worst path after it runs from ``u_cordic.step_q[0]`` through
42 ``sg13g2_buf_1`` rebuffer cells, each driving only the next, into ``u_cordic.y_q[0]``. Setup repair inserts its
buffers on top of each other, and legalization spreads such a chain over the wire that it was meant to shorten. The
hold buffers of the tree stage (about 700 endpoints, 70 um of largest displacement) move the critical cells the same
way.

Three repairs were tried on the same database, each ending in legalization and a fresh estimate:

=====================================================================  ============  ===========
Repair                                                                 mclk WNS      mclk TNS
=====================================================================  ============  ===========
A: chains of 4 or more removed, then setup repair by sizing alone      -0.794        -24.8
B: chains removed, setup repair, chains removed, sizing alone          -0.873        -28.1
C: setup repair by sizing alone, twice                                 -0.159        -2.8
=====================================================================  ============  ===========

Removing the chains costs more than they do once they sit on critical paths, and repair by sizing alone is left
intact by legalization. Commit ceb3359 therefore drops the chain removal and, at placement and after the clock tree,
follows the hold pass and its legalization with one setup repair by sizing alone (``-skip_buffering``) and a last
legalization. Setup repair at global routing also sizes only.

Results
-------

Setup at the slow corner and hold at the fast corner, functional mode, on the stages' estimates (fitted wire RC):

====================  ==========  ============================================  ========  ===========  =================
Stage                 Run         setup WNS mclk / mclk_d2 / mclk_d4 / hclk     TNS (ns)  hold (fast)  design area, util.
====================  ==========  ============================================  ========  ===========  =================
7 place               r09         -1.127 / +0.007 / +0.041 / +0.160             not kept  +0.040       1,751,956, 48%
7 place               r10t        -0.071 / +0.010 / +0.052 / +0.186             not kept  +0.034       1,748,523, 48%
7 place               r10u        +0.054 / +0.063 / +0.052 / +0.186             0         +0.034       1,748,600, 48%
8 clock tree          r09         -1.250 / +0.041 / +0.131 / +1.789             -14.0     +0.030       1,877,643, 51%
8 clock tree          r10t        -0.928 / +0.044 / +0.053 / +1.767             -13.9     +0.030       1,872,572, 51%
8 clock tree          r10u        +0.023 / +0.051 / +0.055 / +1.767             0         +0.027       1,872,376, 51%
9 global route        r09         -2.057 / -0.186 / +0.153 / +1.940             -47.9     +0.029       1,894,673, 52%
9 global route        r10u        -0.304 / -0.100 / +0.235 / +1.868             -3.1      +0.029       1,888,334, 52%
====================  ==========  ============================================  ========  ===========  =================

Global routing of r10u had no overflow (28.6% of the resources used, 6.02 m of wire), and the ``mclk`` insertion
reached 2.411 ns at the slow corner (limit 2.7) with a spread of 0.467 ns.

Trial r10u was then routed with the flow's detailed routing stage (7 threads, 0 violations and 0 antenna violations
after two antenna rounds, about 90 minutes) and timed on the flow's OpenRCX extraction with both corners loaded:

===========  ============================================  ==============================  =======================
Run          setup WNS mclk / mclk_d2 / mclk_d4 / hclk     failing setup (slow)            hold WNS at fast
===========  ============================================  ==============================  =======================
r09          -0.639 / +0.490 / +0.391 / +1.934             32 endpoints, -7.6 ns           -0.025 (8 endpoints)
r10u         -0.052 / +0.450 / +0.332 / +1.889             1 endpoint, -0.05 ns            -0.034 (16 endpoints)
===========  ============================================  ==============================  =======================

Hold at the slow corner misses by 0.028 ns on one ``mclk`` endpoint. The routed ``mclk`` insertion is 2.264 ns at the
slow corner (limit 2.7), with a spread of 0.440 ns over the registers. Sign-off has not timed this database.

Not run
-------

Trial r10t was stopped in global routing once the cause above was found. Neither trial ran the ECO stage, finish or
sign-off, and neither is a clean run of one commit.

The ECO stage's functional pass of ceb3359 and 64b988d (setup repair by sizing alone) then ran on r10u's routed
database (10 threads, 2,014 s: repair 191 s, the ECO route 813 s, one antenna round and its route 822 s). It changed 43
cells and 85 nets and ended with 0 routing and 0 antenna violations. On its own extraction, both corners loaded:

=====================  ============================================  ==================  ==========================
Database               setup WNS mclk / mclk_d2 / mclk_d4 / hclk     hold WNS at slow    hold WNS at fast
=====================  ============================================  ==================  ==========================
10_detail_route        -0.052 / +0.450 / +0.332 / +1.889             -0.028 (1)          -0.034 (16 endpoints)
10_eco_1               +0.117 / +0.176 / +0.469 / +1.917             met                 -0.041 (37 endpoints)
=====================  ============================================  ==================  ==========================

Setup is met at the slow corner on every clock for the first time after routing. Hold at the fast corner misses by up
to 0.041 ns on 8 ``mclk_d2`` and 29 ``mclk_d4`` endpoints: the pass's hold repair estimated +0.031 ns, and the routed
wires of its 8 hold buffers and 43 changed cells took it back. With both corners loaded, a divided clock takes the
slow corner's latency up to its divider at the fast one too, so these figures may differ from sign-off's, which loads
one corner at a time. The slow corner shows no slew or capacitance violation and 15 fanout violations, the clock root
buffers among them. The shift-mode pass, finish, the GDS and sign-off were not run on r10u.

Pictures of r10u's routed database (``10_detail_route.odb``): runs/figures/cmcu_routed_r10u.png, and the units in
their own colours with the macros named, runs/figures/cmcu_units_r10u.png (80,044 of 81,378 cells given a unit). The
Kalman unit fills the band between ``u_kram_a`` and ``u_kram_b``, with a part of it south of ``u_kram_b``.
