=================================
r09: clean run of 4a9a8c4
=================================

Run r09 is ``make signoff`` from a clean clone of 4a9a8c4 with an empty ``build/`` (``BACKEND_THREADS=8``,
``BACKEND_CPUS=0-7``). It carries the carry-save multiplier stage 1 (design review row T1) and the 1,400 um wire
limit on top of everything in r08. A first start of the same command on 6ee2476, without the multiplier change, was
stopped in placement repair when the change was ready, and decided nothing.

Stage figures
-------------

Setup at the slow corner and hold at the fast corner in the functional mode, from the stages' own reports (fitted
wire RC up to global routing, the flow's OpenRCX extraction after detailed routing):

=================  ============================================  ========  ===========  =================
Stage              setup WNS mclk / mclk_d2 / mclk_d4 / hclk     TNS (ns)  hold (fast)  design area, util.
=================  ============================================  ========  ===========  =================
6 repair           +0.053 / +0.061 / +0.050 / +0.187             0         +0.032       not reported
7 place            -1.127 / +0.007 / +0.041 / +0.160             not kept  +0.040       1,751,956, 48%
8 clock tree       -1.250 / +0.041 / +0.131 / +1.789             -14.0     +0.030       1,877,643, 51%
9 global route     -2.057 / -0.186 / +0.153 / +1.940             -47.9     +0.029       1,894,673, 52%
10 detailed route  -0.639 / +0.490 / +0.391 / +1.934             -7.6      -0.025       not reported
=================  ============================================  ========  ===========  =================

Detailed routing ended with 0 violations and 0 antenna violations after two antenna rounds. On the routed database,
the ECO stage's own report counts, at the slow corner, 1 slew and 9 fanout pins, setup -0.639 ns on 32 endpoints, and
in the shift mode hold -0.188 ns (slow) and -0.150 ns (fast, 3 endpoints).

The multiplier change took the Kalman MAC off the critical paths: at placement no MAC register is among the 40 worst
endpoints, where r08's worst path ran into ``u_kalman.u_mac.partial_q[54]`` with 10.7 ns of data path. Global routing
read -2.06 ns against r08's -3.87 ns, and the extraction of the routed block -0.64 ns against r07's -2.42 ns.

Causes found in this run
------------------------

The placement figure fell from +0.053 ns after repair to -1.127 ns in detailed placement::

    final |      17 |      38 |      146 |      0 |    47 |    +0.1% |   -0.216 | ...
    removing 181 rebuffer cells in chains
    mclk     slow  setup -1.127

The stage removed rebuffer chains after its last setup repair, so nothing repaired what the removal undid. The worst
path then ran from ``u_cordic.channel_q[1]`` through the unwrap adder into ``u_cordic.hist_word[31]``, with two
``wire`` buffers on 160 fF each in front of the register: the history SRAMs' write data registers had been moved to
the SRAM pins after global placement, so the whole wire sat inside their input path. Both are changed in commits
0685fe7 and ceb3359 and judged in the r10 trials.

The fitted estimate of global routing (-2.06 ns) is 1.4 ns more pessimistic than the routed extraction (-0.64 ns)
on this block, where on r07 the platform's estimate was 1.8 ns optimistic. The correlation of r07 has not been
repeated on r09's routed database.

ECO stage
---------

The shift-mode report on the routed database took 120 s. The functional pass (2,628 s on 8 threads: repair 232 s,
the ECO route 1,145 s, one antenna round and its route 1,031 s) changed 191 cells and 239 nets and ended with 0
routing and 0 antenna violations. On its own extraction:

=====================  ====================================  =====================  ==================
Database               setup WNS mclk / mclk_d2 / mclk_d4    failing setup (slow)   slew / cap / fanout
=====================  ====================================  =====================  ==================
10_detail_route        -0.639 / +0.490 / +0.391              32                     1 / 0 / 9
10_eco_1               -2.112 / -0.596 / +0.359              98                     0 / 0 / 7
=====================  ====================================  =====================  ==================

Hold at the fast corner went from -0.025 ns to +0.003 ns. Setup got worse. The worst path after the pass runs from
``u_cordic.channel_q[0]`` into ``u_cordic.hist_word[1]`` through 61 ``sg13g2_buf_1`` rebuffer cells, each driving only
the next, which the pass's setup repair inserted (``rebuffer14273`` to ``rebuffer14384``, 6.3 ns between them). The
ECO's setup repair sizes only from commit 64b988d on.

The shift-mode hold pass repaired 3 endpoints with 3 hold buffers and then stopped in detailed routing::

    Error: clknet_4_1_0_mclk_regs 2 pin not visited #guides = 61
    Error: checkConnectivity break, net clknet_2_3_0_mclk_regs
    [ERROR DRT-0206] checkConnectivity error.

Fifteen clock nets of ``mclk``, ``hclk`` and the gated branch have pins outside their stored guides, none of them
touched by the pass. The r07 ECO trace found 723 such pins on r07's routed database. The first pass routes over them
without complaint, and the second pass, which reads the first pass's database, does not. The cause is not traced, so
``make signoff`` stopped here: finish, the GDS and sign-off did not run on r09.
