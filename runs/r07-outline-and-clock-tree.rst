=======================================================
r07: the 52% outline, placement by the pins, clock tree
=======================================================

The netlist of the frozen RTL (a3d74fd) placed on the outline fixed at RTL freeze (die 2,751.84 x 1,375.92 um, core
2,706.72 x 1,353.24 um) and taken through the clock tree stage three times, then through global routing, before the
clean rebuild with sign-off. The clock figures come from ``scripts/clock_report.sh`` on the clock tree database, one
corner a session, with parasitics estimated from placement.

Placement
---------

Placement regions for the dividers and the bus stages were tried first. The placer treats a region as a fence that no
other cell may enter: fences for the south centre and the AHB slave left the rest of the design at 107% of its target
density (GPL-0301), and small fences for the six divider cells and the 128 bus registers alone made it diverge::

    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

The divider registers and bypass multiplexers are now moved beside the ``mclk`` pin after global placement, the bus
registers to their pins, and each reset synchronizer with its reset multiplexer to the centre of its reset pins
(1,253 x 840 um for the 3,607 ``mclk`` reset pins, 756 x 992 um for the 1,456 ``hclk`` ones). Detailed placement
legalizes them with the rest.

=================================  =======================  =====================
Placed, slow corner, ideal clocks  r06 planning core (r05)  r07 outline (b8f7bc6)
=================================  =======================  =====================
setup ``mclk``                     +0.002 ns                -0.036 ns
setup ``mclk_d2``                  +0.032 ns                +0.029 ns
setup ``mclk_d4``                  +0.049 ns                +0.061 ns
setup ``hclk``                     +0.590 ns                +0.325 ns
hold, worst                        +0.035 ns                +0.031 ns
utilization (floorplan check)      66%                      47.6%
=================================  =======================  =====================

Clock tree
----------

The first tree on the new outline (b8f7bc6, trunk buffers every 300 um, clock wires estimated on Metal4 and Metal5)
missed the insertion limits at the slow corner: ``mclk`` 2.90 ns (2.7) and ``mclk_d4`` 3.10 ns (3.0). The divided
clocks carried 1.45 to 1.60 ns of source latency before their trees began. The tree builder had moved each bypass
multiplexer to the centre of its sinks, so the divider and the ``mclk`` bypass input drove unbuffered wires to it::

    u_clkrst.d4_q$_DFFE_PN1N_/CLK    sg13g2_sdfrbpq_1  at 1176 19
    u_clkrst.u_mux_d4.u_cell/A1      sg13g2_mux2_2     at 1703 862    mclk arrives 0.470
    u_clkrst.u_mux_d4.u_cell/X       sg13g2_mux2_2     at 1703 862    mclk_d4 arrives 1.600

The divider cells are now FIRM while the trees are built, and the stage stops if one moves (r07e, 813360d). The trunk
buffers stand every 500 um. The delay buffers that bring the trees level then stopped after three steps instead of six.

======================================  ============  ==============  ==============
Clock report, slow corner               r06 (routed)  r07b (b8f7bc6)  r07e (813360d)
======================================  ============  ==============  ==============
``mclk`` insertion max (2.7)            2.84          2.90            2.44
``mclk_d2`` insertion max (3.0)         2.70          2.78            2.03
``mclk_d4`` insertion max (3.0)         3.03          3.10            2.77
``mclk`` skew (0.6)                     0.93          0.62            0.64
``mclk_d4`` skew (0.6)                  0.68          0.58            0.60
crossing ``mclk`` to ``mclk_d4`` (0.6)  0.88          0.47            0.73
crossing ``mclk_d2`` to ``mclk`` (0.6)  -0.67         -0.42           -0.22
buffer levels ``mclk``                  10 to 13      12 to 16        8 to 10
======================================  ============  ==============  ==============

At the fast corner r07e passes every insertion, skew and crossing limit (``mclk`` skew 0.56 ns, ``mclk`` to
``mclk_d4`` 0.58 ns). Two causes of the remaining slow-corner misses were read from the sink arrivals of r07e:

* The gated ``mclk`` branches arrive about 0.2 ns before the free ones (CORDIC gate mean 2.11 ns, Kalman gate 2.13 ns,
  free branches 2.31 ns), and the sinks in the east fifth of the core arrive last (2.53 ns mean).
* 73 ``mclk_d4`` sinks lie in the west half, away from the ensemble, and arrive at up to 2.94 ns against 2.44 to 2.50
  ns for the ensemble's. They set the ``mclk`` to ``mclk_d4`` crossing skew.

The SRAM clock pins now hang on an earlier tree net with ``sg13g2_buf_1`` pads up to a 0.30 ns slow-corner lead. The
Kalman RAMs' pin-edge registers spread over up to 0.37 ns themselves (``u_kram_b``: 0.20 to 0.58 ns after the SRAM
clock), more than the 0.3 ns window allows, and ``u_hist[2]`` found no earlier tree net within reach (lead 0.08 ns
at the fast corner).

Global routing
--------------

Global routing of the r07e tree, with the trunk rule ``clock_trunk`` on 417 nets and clocks on Metal3 to Metal5, had
no overflow (Metal2 at 50% of its capacity). Repair now buffers for setup at this stage::

    before repair: 31 slew and capacitance violations, worst setup slack -2.239 ns, worst hold slack -0.125 ns
        final |       8 |     458 |      400 |      0 |   297 |    +0.3% |   -0.380 |      -19.8 |      -10.8 |     61 | u_kalman.u_mac.partial_q\[92\]$_D

After repair, with global-route parasitics: ``mclk`` -0.376 ns (55 endpoints), ``mclk_d2`` -0.788 ns (7), hold met at
both corners, and no antenna violation after repair (the first attempt stopped on ``ODB-0373``, a diode for the
``dont_touch`` divider net, which antenna repair may now reach).

Clean rebuild with sign-off
---------------------------

``make signoff`` ran once from a clean clone of ae22ae9 with an empty ``build/`` (8 threads on eight cores). The flow to
GDS took 8,541 s:

=================  =======  =================  =======
Stage              Seconds  Stage              Seconds
=================  =======  =================  =======
synthesis          95       clock trees        895
floorplan to scan  23       global routing     962
power grid         15       detailed routing   5,546
global placement   81       finish             276
placement repair   544      GDS                47
detail placement   72
=================  =======  =================  =======

Global routing had no overflow and no antenna violation after repair, and setup with global-route parasitics was
``mclk`` -0.638 ns (78 endpoints) and ``mclk_d2`` -0.707 ns (10), hold met. Detailed routing ended with 0 violations
after three antenna rounds. With the extracted parasitics setup fell to -2.40 ns: the long wires of the Kalman RAM read
data and of the ``hclk`` reset synchronizer's fanout into the active parameter words load size-1 drivers::

     1    0.140    2.501    2.084    5.497 v _089830_/Y (sg13g2_nand4_1)
     4    0.221    1.394    1.160    3.874 ^ fanout5671/X (sg13g2_buf_1)

Sign-off's own lines (abridged)::

    OPEN  slack        36 of 42 items passed
            fail setup/func/slow_1p08V_125C: -2.4223 ns (at least 0), u_kalman.u_kram_b.a_rdata[22]$_DFFE_PN0P_/Q to
                 u_kalman.u_mac.partial_q[92]$_DFF_PN0_/D; 803 of 17202 endpoints miss
            fail output_setup/func/slow_1p08V_125C: -0.44917 ns, u_ahb.read_sel_q[14]$_DFF_PN0_/Q to hrdata[8]
            fail hold/func/fast_1p32V_m40C: -0.013968 ns, u_cordic.hist_word[3]$_DFFE_PN0P_/Q to u_hist[2] A_DIN[3]
            fail hold/shift/fast_1p32V_m40C: -0.05616 ns, scan_in[4] to u_kalman.instr_q[32]$_DFF_PN0_/SCD
    OPEN  clocks       21 of 22 items passed
            fail port_skew/shift/slow_1p08V_125C/mclk: 1.5393 ns (at most 1.2), u_clkrst.d2_q$_DFFE_PN1N_/CLK
    OPEN  electrical   4 of 19 items passed (114 slew, 29 capacitance, 7 fanout pins at the slow corner)
    PASS  routing, antenna, lvs, equiv, rtl, crossings, structure, grid, ir, power, parasitics, corners, macros,
          placement, sdc, constrained, exceptions, size, design
    OPEN  bench 12 of 14, gatesim 16 of 20 (the runs gaps and windows), coverage and mutants not judged

Against r06, shift-mode setup (-15.6 ns) and recovery (-0.62 ns) now pass, as does the clock-pin slew.

The routed clock report (one corner a session, extracted parasitics):

=====================================  ===========  ===========
Clock report, routed                   slow         fast
=====================================  ===========  ===========
``mclk`` insertion min / max (2.7)     1.48 / 2.13  0.61 / 0.95
``mclk_d2`` insertion min / max (3.0)  1.70 / 1.91  0.70 / 0.82
``mclk_d4`` insertion min / max (3.0)  1.79 / 2.09  0.78 / 0.93
``mclk`` skew (0.6)                    0.649        0.347
``mclk_d2`` / ``mclk_d4`` skew (0.6)   0.22 / 0.29  0.13 / 0.16
worst crossing skew (0.6)              0.296        0.176
SRAM lead misses (0.1 to 0.4)          2 of 8       3 of 8
=====================================  ===========  ===========

The project's steps beside the sign-off command ran in lanes side by side. Four of them (view check, slack table, scan
flush and both self-tests but the slack table's) stopped before running, on the shared temporary input record of
synthesis that the lanes wrote at the same time::

    rm: cannot remove 'build/cmcu/stamps/1_synth.new': No such file or directory

The records are now written under names of their own (bf7ecdb), and those steps were run again one by one on the r07
build with the flow of ae22ae9. The four-state run and the clock report ran in the lanes. Run again: the view check passed at the slow, typical and
fast corners (122 arcs each, tolerance 20 ps) and its self-test rejected the moved ``bb_in[0]`` setup arc; the scan
flush of the routed netlist passed with 0 of 1,546 bits wrong in each of the eight chains; the slack table's self-test
named the cut ``mclk_d2`` to ``mclk`` pair.

Not done
--------

No repair runs after detailed routing, and none in the shift mode. The ECO stage stopped on this database (record r06
ECO).
