===============================================
r06 ECO: repair on the routed database of r06
===============================================

The ECO stage (``10_eco``) sits between detailed routing and finish, and finish now reads its database. It was run
alone on the routed database of r06 (``final_renamed.odb``, fill cells removed by the stage) with the slow and fast
SPEF of r06, on 3 threads. The 72% core of r06 left room for every new cell within 80 um of where the resizer put it.

Cause
-----

Repair after global routing works on estimated wires. Once routed, 112 pins broke the slew limit at the slow corner
(worst 4.87 ns at ``_081631_/A``) and 33 the capacitance limit (worst 0.33 pF at ``fanout4578/X``). The worst are
single-strength gates (``sg13g2_nand3_1``) driving distant fanout buffers of the Kalman operands. Setup at the slow
corner missed by up to 2.65 ns (``mclk_d4``), and 13 endpoints timed against the forwarded ``dds_clk`` missed hold at
the fast corner by up to 0.10 ns.

Fix
---

The stage reads the routed database with both corners' Liberty and the SPEF of detailed routing, and reports limits and
slack. It then repairs slew, capacitance and fanout with the margins of global routing, setup (20% of the failing
endpoints, no pin swaps) and hold. Nets that the repair changes are timed on placement estimates, the rest keep their
routed parasitics. Only the new and resized cells are legalized, with every other cell locked. The changed nets lose
their wires and are routed again, globally and in detail, and antennas are repaired as in detailed routing. The stage
stops if violations or open nets remain, and reports again on a fresh extraction.

The resizer left eight nets over the slew limit, because its placement estimate of their wires was below the routed
one. The stage buffers each at its driver with a ``sg13g2_buf_4``.

The table gives the stage's own reports, before on the SPEF of r06 and after on its fresh extraction. Slew, capacitance
and fanout count pins, the slack columns cover every clock in the functional mode, and a WNS of 0 means met.

=========================  ==========  ==========
Slow corner                Before      After
=========================  ==========  ==========
slew violations            112         8
capacitance violations     33          1
fanout violations          18          5
setup WNS (ns)             -2.650      -1.827
setup TNS (ns)             -1,143.5    -499.8
setup failing endpoints    1,620       1,208
hold WNS (ns)              0           0
=========================  ==========  ==========

=========================  ==========  ==========
Fast corner                Before      After
=========================  ==========  ==========
slew violations            0           0
capacitance violations     2           0
setup WNS (ns)             0           0
hold WNS (ns)              -0.101      0
hold TNS (ns)              -0.772      0
hold failing endpoints     13          0
=========================  ==========  ==========

By clock, setup at the slow corner went from -1.969 to -1.827 ns on ``mclk``, -2.650 to -1.077 ns on ``mclk_d4`` and
-0.735 to +0.262 ns on ``hclk``, but from -1.081 to -1.512 ns on ``mclk_d2`` (TNS -43.9 to -125.6 ns). The worst hold
slack after the ECO is +0.012 ns (``mclk_d2``, fast corner).

The repair inserted 438 buffers (203 for slew and capacitance, 197 for setup, 30 for hold, 8 at slow drivers), removed
3 and resized 225 cells. 613 cells were new or resized and 1,132 nets were routed again.

Run time
--------

The stage took 5,688 s on 3 threads. Detailed routing ran twice, because the rerouted nets showed 21 antenna
violations and 42 diodes were placed: 48 minutes the first time (pin access 16.5 of them) and 35 the second. The rest
took about 12 minutes (opening and the first report 3, repair and legalization 4.5, extraction and the last report 4.5).
The router's share scales with threads, so on 8 threads the stage should take about 40 minutes with an antenna round
and under 30 without one. That was not measured.

Notes
-----

Four nets still break the slew limit (worst 3.47 ns at ``fanout4578/A``). Each is driven by a ``sg13g2_nand3_1`` just
north of ``u_kram_b`` (``_089380_``, ``_088723_``, ``_088731_``, ``_089445_``) and has one load, a fanout buffer about
450 um away south of the macro, which the ECO resized from ``sg13g2_buf_1`` to ``sg13g2_buf_2``. The routed wire most
likely goes around the macro, while the placement estimate crosses it, so neither the resizer nor the buffering at the
driver saw the violation once the nets were touched. A second pass of the stage, or buffering after the route, would be
needed. The capacitance miss left is 0.30 pF at ``u_kalman.u_kram_b.a_rdata[24]$_DFFE_PN0P_/Q``. The ``mclk_d2`` setup
loss was not traced.

The fanout limit (8) is still broken on five pins, one of them a clock-tree net (``clkbuf_5_25_0_mclk_regs/X``, 10)
that repair leaves alone. The setup misses that remain are mostly divided-clock crossings, where the trees stand up to
0.9 ns apart, and resizing cannot close them.

Detailed routing did not stop with DRT-1231 here, so the stage's retry for it (the wires of the nets it names are
dropped and the route runs again) was not exercised. The stop on open nets rests on ``design_is_routed``, which was seen
to turn from 1 to 0 on the ECO database once the wire of one net (``eco_slew_net_0``) was dropped. The after figures
come from the stage's own extraction, not from sign-off, and finish, the GDS and sign-off were not run on the ECO
database.

On the r07 database
-------------------

The stage was run once more on the routed database of r07 (commit ae22ae9, 7 threads), outside the clean rebuild.
Slew, capacitance and fanout repair took setup at the slow corner from -2.404 to -2.276 ns, and setup repair then
stopped at once::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
    Error: eco.tcl, 83 GRT-0703

The incremental global route that the stage opens before the repair meets a pin that the routed database's guides do
not reach. The cause was not traced further, so the stage stays outside the chain to the GDS (``make eco`` only).
