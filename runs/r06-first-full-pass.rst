=========================================
r06: first full pass to GDS and sign-off
=========================================

The placed database of r05 (commit f2799c5, netlist unchanged since the CORDIC offset register of a3d74fd) taken
through the back-end stages: clock trees with post-tree repair (``8_cts``), global routing with repair and antenna
diodes (``9_global_route``), detailed routing (``10_detail_route``), fill and extraction (``11_finish``) and the GDS.
The stages ran with 4 threads up to global routing and 7 for detailed routing.

Clock trees
-----------

The trees are built in one run with clusters of eight (the kit's fanout limit). The divider registers and bypass
multiplexers are moved beside the ``mclk`` pin and driven from the root buffer, so the divided trees start where the
``mclk`` tree starts, and delay buffers at the roots bring the tree means level. The SRAM clock pins and the forwarded
clock buffers are taken off before the tree is built and hung afterwards on the tree net whose arrival comes nearest
their target.

The first build clocked every ``mclk_d2`` sink 2 ns late. Hold repair had put three delay cells on the divider
register's output, which carries the divided clock, to fix hold on the register's early data loads:

.. code-block:: text

    0.177 ^ u_clkrst.d2_q$_DFFE_PN1N_/CLK (sg13g2_sdfrbpq_1)
    0.509 v u_clkrst.d2_q$_DFFE_PN1N_/Q (sg13g2_sdfrbpq_1)
    1.134 v hold9662/X (sg13g2_dlygate4sd3_1)
    1.784 v hold9521/X (sg13g2_dlygate4sd3_1)
    2.485 v hold9663/X (sg13g2_dlygate4sd3_1)
    2.874 ^ u_clkrst.u_mux_d2.u_cell/X (sg13g2_mux2_2)
    4.662 ^ u_phasemeter[1].u_phasemeter.delay_q_q[2]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)

The nets from each divider register to its clock root are now kept from repair (``set_dont_touch``), and the
register's data loads sit behind a buffer of their own, where hold buffers can go.

Post-tree repair resized for setup only, since its buffering strung chains of dozens of buffers on side paths, and
then repaired hold. After it, with both corners loaded, setup and hold were met on every clock but two ``mclk_d4``
endpoints (-0.028 ns). The clock report on this database (estimated parasitics, one corner a session) showed the
``mclk_d4`` tree late at a few sinks (maximum 3.20 ns against 3.0, skew 0.75 ns), ``mclk`` to ``mclk_d4`` crossing skew
of 1.09 ns and ``mclk_d2`` to ``mclk`` of 0.70 ns at the slow corner, and the SRAM lead below 0.1 ns at the fast corner
on five of the eight SRAM clock pins.

Routing
-------

Global routing had no overflow (Metal2 69%, Metal3 61%, Metal4 30%, Metal5 28% of the tracks used). Repair on the
routed parasitics took setup from -2.23 ns to -1.22 ns with resizing alone, and hold to +0.030 ns. The antenna repair
placed 91 diodes in its first round and none were left after the third. The resizer refuses the parasitics that the
antenna repair leaves (EST-0104), so the repair now comes before it.

Detailed routing on Metal2 to Metal5 took 21,278 violations in its first pass to 0 after five (Metal2 spacing and
shorts most of them), found 24 antenna nets on the routed wires, and reached 0 violations again after their repair.
4,585,185 um of wire and 608,396 vias.

The first netlist written from the routed database held twelve nets named exactly like the clock feed buffers that
drive them (``clkfeed_u_clkrst.d2_q$_DFFE_PN1N_9071`` and others), which sign-off's Verilog reader refuses. Those
nets were renamed by a one-off script on the final database (``final_renamed.odb``, with ``_net`` appended), and the
checks that read the netlist were run again on it. The clock tree stage now names those nets apart, and the finish
stage stops on such a name.

Sign-off
--------

``signoff run signoff/cmcu.toml`` ran in full on the final database, 7 cores. The checks that read the netlist
(``rtl``, ``structure``, ``crossings``, ``equiv``, ``power``, ``ir``, ``gatesim``) stopped on the net names above and were
run again on ``final_renamed.odb``, as were the timing groups, whose parasitics check had found the same twelve nets
without parasitics. The crossings and structure checks also needed the register names of synthesis by module, and ran
a third time with them.

==============  =======================================================================================
Check           Result
==============  =======================================================================================
lock, design    pass
bench           pass, 13 of 13 items
coverage        pass
mutants         pass
size            pass
gatesim         pass, 18 of 18 items, on the synthesis and the renamed final netlist
rtl, equiv      pass on the renamed database
structure       pass once ``htrans[0]`` is listed as an unread input
crossings       pass (12 items) with the hierarchical register names
power           pass
ir              pass, worst static drop 0.32% (3.79 mV) against 3%
placement       pass
macros, grid    pass
antenna         pass
routing         pass: no router marker, open, short or wire outside the die
lvs             pass, 12 of 12 items
drc             pass (862 rules, density not checked), below
corners         pass
parasitics      pass on the renamed database (12 clock-root nets had none before the renaming)
sdc             pass
exceptions      pass
constrained     failed: scan_in had no input delay in the functional constraints; they are now held at 0 there,
                and the early run on the placed database passes
electrical      failed: 112 pins over the slew limit and 36 over the capacitance limit at the slow corner (worst
                4.9 ns at ``_081631_/A`` and 402 fF at ``fanout4578/X``), and the scan_out ports have no port buffer
                (added since)
clocks          open: clock-pin slew of 301 ps at the typical corner on 3 pins (limit 150), and in the shift mode
                the divider registers at 0.18 ns against a port-register mean of 2.11 ns (limit 1.2 ns)
slack           failed, below
==============  =======================================================================================

.. code-block:: text

    fail setup/func/slow_1p08V_125C: -2.0247 ns, u_clkrst.handoff$_DFFE_PN0N_/Q to u_ensemble.any_jump_q$_DFFE_PN0P_/D; 908 of 17210 endpoints miss, by 603.9 ns in all
    fail recovery/func/slow_1p08V_125C: -0.61975 ns, u_clkrst.u_rst_m.sync_q$_DFF_PN0_/Q to u_kalman.ahb_rdata[17]$_DFFE_PN0P_/RESET_B; 164 of 8447 endpoints miss
    fail output_setup/func/slow_1p08V_125C: -0.79646 ns, u_ahb.read_sel_q[6]$_DFF_PN0_/Q to hrdata[4]; 2 of 147 endpoints miss
    fail setup/shift/slow_1p08V_125C: -15.649 ns, mrst_n to u_cdc.u_sync_mreset.meta_q$_DFF_PN0_/D; 1459 of 25653 endpoints miss
    fail removal/shift/fast_1p32V_m40C: -0.18535 ns, mrst_n to u_clkrst.u_rst_m.sync_q$_DFF_PN0_/RESET_B; 2 of 8447 endpoints miss

Functional hold is met at every corner (worst +0.186 ns slow, +0.050 ns typical) but for one path from ``scan_in[1]``
at the fast corner (-0.012 ns), which a trial input delay on the scan inputs created and the case analysis now removes.
The functional setup misses at the slow corner come mostly from the divided-clock crossings, where the trees are
0.6 to 0.9 ns apart (see the clock report below), and from the reset tree's recovery. The shift-mode setup misses run
from ``mrst_n``, which the shift constraints time as a scan input at 16 ns, into the crossing bound of 8 ns between
``mclk`` and ``hclk``: that bound should not apply to port paths in the shift constraints, and it is not mended yet.

Clock report
------------

``scripts/clock_report.sh`` on the renamed final database with the extracted SPEF of each corner (its whole output is
r06-clock-report.txt beside this record):

.. code-block:: text

    slow  mclk insertion     min 1.902  mean 2.217  max 2.836  (limit 2.7)  MISS
    slow  mclk_d4 insertion  min 2.341  mean 2.498  max 3.025  (limit 3.0)  MISS
    slow  mclk skew          0.934  (limit 0.6)  MISS
    slow  mclk_d4 skew       0.683  (limit 0.6)  MISS
    slow  mclk to mclk_d2    0.607  mclk to mclk_d4  0.878  mclk_d2 to mclk  -0.666  (limit 0.6)  MISS
    fast  SRAM lead of u_kram_a and u_kram_b  0.093 to 0.149  (window 0.1 to 0.4)  MISS
    utilization  (1,312,174 + 581,795) / 2,643,160 um2 = 71.7%

The SRAMs lead their pin-edge registers by 0.20 to 0.39 ns at the slow corner, inside the window, but the lead shrinks
to about 0.1 ns at the fast corner. ``mclk_d2`` insertion (mean 2.50 ns) and skew are met at both corners.

Scan flush
----------

``scripts/scan_flush.sh`` on the netlist written from the renamed final database (fill left out) shifted 1,546 bits
through each chain in 83 s:

.. code-block:: text

    chain 0: 999 flops expected, start word after 999 shifts, 0 of 1546 bits wrong
    ...
    chain 7: 1457 flops expected, start word after 1457 shifts, 0 of 1546 bits wrong
    scan_out held low for 8 cycles in functional mode
    SCAN FLUSH PASS

DRC
---

The kit's DRC deck ran in the full sign-off run (3,858 s) and passes:

.. code-block:: text

    PASS  drc          3 of 3 items passed, 3858 s
    gds/wires: 0 shapes of the database are missing from the GDS
    gds/cells: 0 cells differ between the GDS and the database
    deck: ran 862 KLayout rules

The deck treats the kit's SRAMs as black boxes, and density was not checked. The run's figures were not written with
``--record``, so sign-off's ``record`` check fails until a run is recorded.
