======================
CMCU integration guide
======================

The CMCU is a flat hard block, ``cmcu``, in IHP SG13G2 with six SRAM macros inside. You place it as one macro and
connect it to the frequency generation unit (``mclk``), the ADC of the atomic standards' beat notes, the DDS, the AHB
fabric and the baseband signal generator. Its function, clocks and floorplan are given in the CMCU specification and its
ports and registers in the CMCU interface specification. This guide gives what you need at the chip level.

The figures in this guide are those of release 1.3: the final database and views of run r18, a ``make signoff`` from
an empty ``build/`` continued from its ECO stage after a flow change (run record r18), unless a section names an
earlier run. The views that the chip team takes are ``make views`` of r18's build. Release 1.2 (commit 4fae6e5, runs
r17 and r17s) is the same block with the RTL of release 1.1.

Release 1.3 changes the RTL at the ports in three respects, each stated where the behaviour is specified: a transfer
at the first or second ``hclk`` edge after ``hresetn`` rises gets wait states and takes effect (interface, Reset
timing at the ports), the forwarded clocks and ``dds_ftw`` change only at ``mclk`` edges when ``mrst_n`` asserts
(Resets below), and STATUS and IRQ_STATUS follow a snapshot as the interface specification gives.

Release 1.2 has the RTL, ports and outline of release 1.1, and adds spare cells (Spare cells below). The release 1.1
netlists and views carried the RTL after release 1.0, which differs from release 1.0 at the ports in one respect:
a register read takes one wait state (``hreadyout`` low for one ``hclk`` cycle), and ``hrdata`` leaves a flop straight
for the port. The window reads, the Kalman arithmetic and the REINF_PHASE reset value changed as well (interface and
Kalman engine specifications).

=========================  ====================================  ====================================
Item                       r17 (release 1.2)                     r18 (release 1.3)
=========================  ====================================  ====================================
Outline (um)               2,751.84 x 1,375.92                   same
Core (um)                  2,706.72 x 1,353.24 at (21.6, 11.34)  same
Standard cells             84,030, of which 1,617 spare cells    84,162, of which 1,617 spare cells
Utilization of the core    52.0%                                 52.1%
Top routing layer          Metal5 for signals, TopMetal1 supply  same
=========================  ====================================  ====================================

Pins
====

Signal pins sit on the die edge, on Metal2 along the north and south edges and on Metal3 along the west and east edges.
The floorplan fixes the side of each group and a range along it, and the pin placer chooses the positions within the
range. The table gives the ranges of the floorplan and the pin centres of r07 (die coordinates, um); r12 to r16
place all 336 pins at the same positions (r12's final DEF compared pin by pin with r07's; the PINS sections of the
final DEFs of r13 to r16 are the same text as r12's).

======  =======  ====================================================  =====================  ======================
Side    Layer    Pins                                                  Floorplan range        r07 positions
======  =======  ====================================================  =====================  ======================
north   Metal2   ``hclk``, ``hresetn``, ``hsel``, ``haddr``,           x 21.6 to 721.6        x 632.6 to 721.0
                 ``htrans``, ``hwrite``, ``hsize``, ``hwdata``,
                 ``hready``, ``hrdata``, ``hreadyout``, ``hresp``,
                 ``irq``
south   Metal2   ``mclk``, ``mrst_n``, ``adc_data``, ``adc_valid``,    x 1,125.0 to 1,625.0   x 1,125.1 to 1,397.8
                 ``adc_clk``, ``test_mode``, ``scan_en``,
                 ``scan_in``, ``scan_out``
west    Metal3   ``bb_in``                                             y 313.0 to 1,063.0     y 661.9 to 714.8
east    Metal3   ``bb_out``, ``dds_ftw``, ``dds_clk``                  y 313.0 to 1,063.0     y 649.3 to 743.4
======  =======  ====================================================  =====================  ======================

In r07 and r12 to r16 the ``mclk`` pin is at x = 1,132.8 um and ``adc_clk`` at x = 1,353.6 um on the south edge, and ``dds_clk`` at
y = 701.4 um on the east edge. Take the exact positions from the LEF abstract of the run that you integrate.

Clocks
======

=============  =========  ===========  ======================================================================
Clock          Direction  Period       Use at the chip
=============  =========  ===========  ======================================================================
``mclk``       in         8.146 ns     from the frequency generation unit, 122.76 MHz
``hclk``       in         20.0 ns      from the AHB fabric, asynchronous to ``mclk``
``adc_clk``    out        16.292 ns    ``mclk`` divided by 2, clocks the ADC
``dds_clk``    out        32.584 ns    ``mclk`` divided by 4, clocks the DDS
=============  =========  ===========  ======================================================================

The block divides ``mclk`` itself and forwards the divided clocks. The ADC must launch ``adc_data`` and ``adc_valid`` on
the rising edge of ``adc_clk``, and the DDS must capture ``dds_ftw`` on the rising edge of ``dds_clk``. Route each
forwarded clock beside the data bus of its device, so that the clock and the data see the same delay outside the block.
Both forwarded clocks rise together with ``mclk`` at every epoch boundary. Their edges are always at rising edges of
``mclk`` with whole high and low phases, including around ``mrst_n`` (see Resets).

At the chip level, define the forwarded clocks on the block's output pins as clocks generated from ``mclk``, and time
the ADC and DDS interfaces against them:

.. code-block:: tcl

    create_generated_clock -name adc_clk -source [get_ports mclk] -divide_by 2 [get_pins u_cmcu/adc_clk]
    create_generated_clock -name dds_clk -source [get_ports mclk] -divide_by 4 [get_pins u_cmcu/dds_clk]

The latency of each forwarded clock from the ``mclk`` pin of the block is an arc of the timing model. With a 10 fF load
on the pin it is:

===========  ====  =========  ============  =========
Clock        Edge  slow (ns)  typical (ns)  fast (ns)
===========  ====  =========  ============  =========
``adc_clk``  rise  1.828      1.152         0.768
``adc_clk``  fall  1.836      1.169         0.781
``dds_clk``  rise  1.886      1.218         0.830
``dds_clk``  fall  1.935      1.265         0.860
===========  ====  =========  ============  =========

The figures are those of the r18 views (release 1.3), read from each model's table at a 10 fF load by linear
interpolation. The insertion delay from the ``mclk`` pin to the block's ``mclk`` registers is 1.70 to 2.18 ns at the
slow corner and 0.69 to 0.91 ns at the fast corner in r18 (clock report on the final database, SRAM clock pins
included), and the tree is specified to at most 2.7 ns to ``mclk`` sinks and 3.0 ns to divided-clock sinks. The timing
model carries the earliest and latest arrival at the registers that ``mclk`` and ``hclk`` clock directly as clock tree
arcs, so that your tree can be balanced against them. The registers of the divided clocks are not in those arcs. Their
latency is in the arcs of the forwarded clocks and of the ADC and DDS ports.

``hclk`` is asynchronous to ``mclk``. Every path between the two clocks is inside the block and ends on a synchronizer
or on data that a synchronized handshake holds still, so no path between them needs a constraint at the chip level.
Declare the two clocks asynchronous to each other in your constraints.

Port timing
===========

The block was closed against the port budgets below. Each budget is the share of the reference clock's period that
is left outside the block, as an input or output delay counted from the mean clock arrival at the block's port
registers for ``mclk`` and ``hclk``, and from the forwarded clock pin for the ADC and DDS. The minimum delays are 0,
so the block meets hold for any external delay that is not negative.

=================================================  ===========  =======  =============  ==============
Ports                                              Reference    Share    Maximum delay  Minimum delay
=================================================  ===========  =======  =============  ==============
``bb_in``                                          ``mclk``     45%      3.666 ns in    0
``bb_out``                                         ``mclk``     45%      3.666 ns out   0
``adc_data``, ``adc_valid``                        ``adc_clk``  40%      6.517 ns in    0
``dds_ftw``                                        ``dds_clk``  50%      16.292 ns out  0
``hsel``, ``haddr``, ``htrans``, ``hwrite``,       ``hclk``     55%      11.0 ns in     0
``hsize``, ``hwdata``, ``hready``
``hrdata``, ``hreadyout``, ``hresp``, ``irq``      ``hclk``     55%      11.0 ns out    0
=================================================  ===========  =======  =============  ==============

Every input was characterized with an ``sg13g2_buf_4`` driver and every output with a 10 fF load. Use the timing model
for the real paths rather than the budgets, since the model carries the block's own delays at your loads.

The baseband bus passes through the block in exactly two ``mclk`` register stages: ``bb_out`` is ``bb_in`` two ``mclk``
cycles later. Count those two cycles in the latency of the signal generator's path to the DAC. No timing arc holds this
latency, because the bus is registered at both edges of the block.

Resets
======

``mrst_n`` resets the ``mclk`` side and ``hresetn`` the ``hclk`` side. Both are active low and asserted asynchronously,
and the block releases each clock domain through its own two-flop reset synchronizer, so the release needs no timing
relation to any clock. Each reset must be held low for at least its minimum length:

=================  =================================  =========
Reset              Minimum low time                   Length
=================  =================================  =========
``mrst_n`` alone   8 ``mclk`` and 3 ``hclk`` periods  65.2 ns
``hresetn`` alone  3 ``hclk`` periods                 60 ns
both together      the longer of the two              65.2 ns
=================  =================================  =========

The order of the releases is free. When ``mrst_n`` is asserted, ``bb_out`` goes to 0 at once. ``adc_clk`` and
``dds_clk`` finish the phase they are in and stay high from the fifth ``mclk`` edge after the assertion at the latest,
and ``dds_ftw`` changes to its reset word (0x555555555555) by the sixth edge, while ``dds_clk`` rests, so the DDS never
captures a word that is changing. With ``mclk`` stopped the clocks and ``dds_ftw`` keep their state until ``mclk`` runs.
After the release, ``adc_clk`` first rises at the sixth and ``dds_clk`` at the tenth ``mclk`` edge after ``mrst_n``
rises, and the DDS takes the reset word at that edge. Inside the block every path from a reset pin is bounded to 8 ns.
The timing model gives the release (rising edge) of ``mrst_n`` a setup arc against ``mclk`` and that of ``hresetn`` one
against ``hclk``, taken from the first flops behind the pins. Since the block synchronizes the release itself, time both pins
as asynchronous inputs and leave those arcs unconstrained.

The AHB slave takes a transfer from the first ``hclk`` edge after ``hresetn`` rises and inserts wait states until its
HCLK side has left reset (interface specification, Reset timing at the ports). Your bus master can therefore start as
soon as its own reset ends, provided that you deassert ``hresetn`` just after an ``hclk`` edge, as AHB-Lite specifies.

Test mode and scan
==================

In functional mode ``test_mode`` and ``scan_en`` must be tied low, or driven low and static. ``scan_in`` is then ignored
and ``scan_out`` is 0.

In scan mode ``test_mode`` is 1. The dividers are then bypassed, so every register of the ``mclk`` family is clocked
from ``mclk``, the reset synchronizers are bypassed, so the reset pins control every register directly, and the two
clock gates are held open. ``scan_en`` selects shift (1) or capture (0). Both run at 25 MHz (40 ns) on ``mclk`` and
``hclk``, and every scan and data port is timed at 40% of the period against its scan clock. Each ``scan_out`` is the AND
of its chain's last flop and ``test_mode``.

=====  ============  ==========  ============  ================================
Chain  Tester clock  Scan flops  Lockup latch  Clock branches
=====  ============  ==========  ============  ================================
0      ``mclk``      1,015       0             ``mclk_d2``
1      ``mclk``      1,015       1             ``mclk_d2``, CORDIC gate
2      ``mclk``      1,015       1             CORDIC gate, ``mclk``
3      ``mclk``      1,015       0             ``mclk``
4      ``mclk``      1,015       1             ``mclk``, Kalman gate
5      ``mclk``      1,015       1             Kalman gate, ``mclk_d4``
6      ``mclk``      1,015       0             ``mclk_d4``
7      ``hclk``      1,475       0             ``hclk``
=====  ============  ==========  ============  ================================

Chain ``c`` runs from ``scan_in[c]`` to ``scan_out[c]``. The lengths are those of r18, whose scan flush of the routed
netlist shifts every chain with no bit wrong (run record r18). Some registers have no reset (the dividers, the
synchronizer that brings ``mrst_n`` to them, and the AHB slave's address-phase copy), so fill the chains by shifting
before you compare what they hold.
Where a chain passes from one clock branch to the next, a lockup latch (``sg13g2_dllrq_1``, transparent while its clock
is low) holds the last bit for half a cycle, so you can shift chains 0 to 6 on one tester clock. Chain 7 holds every
``hclk`` register and is about 45% longer than the others. Shift enough cycles for it, or shift all chains for
1,475 cycles.

SRAMs
=====

=================  ====================================  =========================
Instances          Macro                                 Use
=================  ====================================  =========================
``u_hist[0..2]``   ``RM_IHPSG13_1P_512x32_c2_bm_bist``   phase history per channel
``u_kram_a``,      ``RM_IHPSG13_2P_256x32_c2_bm_bist``   Kalman states and
``u_kram_b``                                             parameters
``u_log``          ``RM_IHPSG13_1P_512x64_c2_bm_bist``   steering log
=================  ====================================  =========================

Every BIST input of each SRAM port is tied inactive (``BIST_EN``, ``BIST_MEN``, ``BIST_WEN``, ``BIST_REN`` and
``BIST_CLK`` to 0, ``BIST_ADDR``, ``BIST_DIN`` and ``BIST_BM`` to 0), ``A_DLY`` and ``B_DLY`` are tied to 1 as the
macros' datasheet requires, and the bit masks of the functional ports are tied to all ones. No SRAM pin reaches a port
of the block, and the SRAMs are in no scan chain. The memory windows of the interface specification read every SRAM, but
they cannot write one, so the SRAMs have no production test from the chip's pins yet (see Open items).

Spare cells
===========

The block holds 147 clusters of spare cells for metal-only changes. The core is divided into tiles 150.4 um square,
18 columns by 9 rows, and each tile has one cluster on the row nearest its centre, except the 15 tiles under the
history SRAMs, ``u_kram_a`` and the steering log. Every standard cell lies within about 150 um (Manhattan) of a
cluster. A cluster contains two ``sg13g2_inv_2``, two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, one ``sg13g2_mux2_1``
and two ``sg13g2_buf_2`` in one row, with two ``sg13g2_tielo`` cells that hold every input low. The outputs are open.

=========  ====================================  ===================================================
Object     Name                                  Fields
=========  ====================================  ===================================================
cell       ``spare_<column>_<row>_<type>_<n>``   type ``inv``, ``nand2``, ``nor2``, ``mux2``, ``buf``
                                                 or ``tielo``
tie net    ``spare_<column>_<row>_low_<n>``      ``n`` is 0 or 1
=========  ====================================  ===================================================

Columns count from 0 at the west edge of the core and rows from 0 at the south edge, so cluster ``spare_<c>_<r>`` lies
near x = 21.6 + 150.4 (c + 0.5) um and y = 11.34 + 150.4 (r + 0.5) um in die coordinates. Take the exact positions
from the final DEF.

The spares are in both netlists with their outputs unconnected. They are in no scan chain and on no timing path, so the
timing model, equivalence checking and gate-level simulation see them as dead cells. The cells and their tie nets are
dont_touch in the database, so repair never sizes or removes them and the tie repair of global routing leaves their tie
cells as built. ``make spare-report`` lists the spares of the final database by type and by region of a 6 by 3 grid of
the core in ``reports/spare_report.txt``. It fails if it finds no spares, a spare with a connected output or an input
that is not tied.

To use a spare, pick a cluster near the logic that you change, take the inputs that you need off the tie net, and
connect them and the output to the new logic on Metal1 to Metal5. Inputs that you do not use stay on the tie net. In
an OpenROAD session, clear dont_touch on the spare and its tie net first (``unset_dont_touch``), because the database
refuses to change the connections of a dont_touch cell or net. Then name the spares that you have used in
``SPARE_USED`` (names or glob patterns), so that ``make spare-report`` lists them as in use and checks the rest.

Power
=====

The supply pins ``VDD`` and ``VSS`` are the block's vertical TopMetal1 stripes, 2.2 um wide. In r07 there are 72
``VSS`` and 71 ``VDD`` stripes, alternating 18.9 um apart, with centres from x = 28.4 um to 2,712.2 um (both ``VSS``).
Every stripe runs from y = 11.12 to 1,364.8 um, and the pin shapes of some ``VSS`` stripes reach 0.41 um further at
their ends. Cross them with your TopMetal2 grid and connect at every crossing. The block has one supply, and the SRAMs'
``VDD!`` and ``VDDARRAY!`` pins are on ``VDD``. Signals use Metal1 to Metal5 only, the block has nothing on TopMetal2,
and the abstract blocks Metal1 to Metal5 over the whole outline.

The static IR drop limit of 3% on each rail (36 mV at 1.2 V) is the block's own, counted from its TopMetal1 pins to its
cells. Your grid must deliver the supply at those pins with its own budget. The sign-off of r07 measured 0.09%
(1.10 mV on ``VDD``, 0.81 mV on ``VSS``) inside the block, with the power of the sustained workload given below.

``make power-report`` gives the power at the typical corner (1.20 V, 25 C). It annotates no switching activity from the
testbench, so every data input toggles in one of ten ``mclk`` cycles and the timer carries that through the logic. With
that activity run r07 draws 215 mW from ``VDD`` (179 mA), of which the clock network takes 39 mW and the SRAMs 8.5 mW.

The sign-off annotates instead the activity of the testbench's sustained workload (``workload``, seed 1), simulated on
the netlist without cell delays. With it, r07 draws 63.1 mW at the typical corner. Glitch power is not in that
figure, because the simulation has no delays.

Hand-off views
==============

``make views`` writes the views below into ``views/`` of the build folder, from the database that ``make signoff``
built. ``make slack-table`` writes the worst slack of every pair of clocks and port group in both modes to
``reports/slack_table.txt``.

=============================  ===========================================================================
File                           Content
=============================  ===========================================================================
``cmcu.gds``                   the routed block with fill, top cell ``cmcu``
``cmcu.lef``                   abstract with the signal pins on their layers and edges, ``VDD`` and ``VSS``
                               on TopMetal1, Metal1 to Metal5 blocked and TopMetal2 free
``cmcu.v``                     netlist for timing, without supply pins and fill cells
``cmcu_pg.v``                  netlist for LVS, with supply pins and fill cells
``cmcu.slow.spef``             parasitics at maximum RC (slow corner)
``cmcu.typ.spef``              parasitics at nominal RC (typical corner)
``cmcu.fast.spef``             parasitics at minimum RC (fast corner)
``cmcu_func.sdc``              functional constraints, every name resolved
``cmcu_shift.sdc``             scan constraints, every name resolved
``cmcu_slow.lib``              timing model, 1.08 V and 125 C
``cmcu_typ.lib``               timing model, 1.20 V and 25 C
``cmcu_fast.lib``              timing model, 1.32 V and -40 C
=============================  ===========================================================================

The SDC files load in a plain OpenSTA or OpenROAD session on ``cmcu.v`` and need no script of the block's flow.

What the timing model holds
---------------------------

Each timing model is written in an OpenROAD session with only its own corner loaded, from the functional constraints
without driving cells, derates and clock uncertainty. Apply your own derates to the block instance as to any cell.

* setup and hold of ``bb_in`` and the AHB inputs against ``mclk`` and ``hclk``
* clock-to-output of ``bb_out`` and the AHB outputs from ``mclk`` and ``hclk``, over the output load
* the earliest and latest clock arrival at the registers that ``mclk`` and ``hclk`` clock directly
* ``adc_clk`` and ``dds_clk`` as clocks generated from ``mclk`` (divided by 2 and by 4), with their latency from the
  ``mclk`` pin over the output load
* setup and hold of ``adc_data`` and ``adc_valid`` against ``adc_clk``, and the clock-to-output of ``dds_ftw`` from
  ``dds_clk`` over the output load, both counted from the forwarded clock pin with a 10 fF load on it. A heavier load
  on a forwarded clock pin delays the clock at the pin but not the block's registers, so the model is then optimistic
  for ADC setup and for DDS hold by the extra latency that the latency table gives. Keep that load near 10 fF or
  allow for the difference.
* a setup arc for the release of ``mrst_n`` and ``hresetn`` (see Resets)

A script adds the arcs of the forwarded clocks and their interfaces, which OpenROAD's model writer leaves out, and
removes the writer's arcs from each forwarded clock to itself. The file header says so. OpenSTA reads the arcs against
``adc_clk`` and ``dds_clk`` with a warning (``timing group from output port``) and times them as intended.

``make check-views`` holds each model to the routed database at its corner. For two pins of every port group, both
data edges and both generated clocks, it compares the model's arc with the database timed under the same conditions,
and it loads the model in OpenSTA under a top with the clocks of this guide and compares what that timer reports. The
tolerance is 20 ps. For the r07 views, 122 checks passed at each corner, and the largest difference was 8 ps (the
falling ``dds_ftw[0]`` clock-to-output at the slow corner).

The model leaves out:

* every path inside the block, including the crossings between ``mclk`` and ``hclk``
* the two-cycle latency of the baseband bus
* the scan mode, since the functional constraints hold ``test_mode``, ``scan_en`` and ``scan_in`` constant and
  ``scan_out`` has no arc. Time scan at the chip with the netlist and ``cmcu_shift.sdc``.
* minimum delays, since each output arc holds the latest delay of its corner. Check hold with the fast model.
* power tables

Open items
==========

Release 1.3 (r18) meets every sign-off check but ``size``: SIGNOFF OPEN, with worst setup +0.105 ns and worst hold
+0.035 ns, the project's clock report passing (``mclk`` skew 0.481 ns at the slow corner) and the SRAM clock lead of
every SRAM inside 0.1 to 0.4 ns at both corners (``u_kram_a`` 0.103 ns at the fast corner, 3 ps inside). The block
misses its planned size: 66,717 synthesized cells against sign-off's bar of 46,500, 1.5 times the 31,000 planned
(CMCU specification, Size), so it is not signed off in full. r18 was not one clean run of one commit: its stages to
detailed routing, its ECO stage and its sign-off ran at three commits that differ in no input of the earlier stages
(run record r18). Release 1.2 (r17 and r17s) ended SIGNOFF PASS under the earlier size limit of 62,000 cells.

The table holds the timing, clock and electrical checks that r07 misses, and the misses of r06 that r07 meets.

=============================================  ===========================  ==========================================
Item                                           r06                          r07
=============================================  ===========================  ==========================================
setup WNS, functional mode, slow corner        -2.02 ns (908 endpoints)     -2.42 ns (803 of 17,202 endpoints)
hold WNS, functional mode, fast corner         -0.012 ns (one scan input)   -0.014 ns (one endpoint, ``u_hist[2]``
                                                                            ``A_DIN``)
``hrdata`` output budget, slow corner          missed by 0.80 ns            missed by 0.45 ns (2 of 147 outputs)
recovery of the reset tree, slow corner        -0.62 ns                     met (+0.22 ns)
setup in shift mode, from ``mrst_n`` and       -15.6 ns (1,459 endpoints)   met (+4.08 ns at the slow corner)
``scan_en`` into ``hclk``
removal in shift mode at ``mrst_n``, fast      -0.19 ns                     met (+0.20 ns)
hold in shift mode, from ``scan_in[4]``        not reported                 -0.033, -0.049 and -0.056 ns at the
                                                                            slow, typical and fast corners
``mclk`` insertion delay (limit 2.7 ns)        2.84 ns                      2.13 ns (slow)
``mclk`` skew (limit 0.6 ns)                   not reported                 0.649 ns (slow)
crossing skew (limit 0.6 ns)                   0.88 ns (slow)               0.296 ns (slow)
SRAM clock lead (0.1 to 0.4 ns)                not reported                 4 clock pins outside (see below)
divider registers in shift mode, ahead of      1.93 ns                      1.54 ns
the port registers (limit 1.2 ns)
slew and capacitance limits, slow corner       148 pins over                114 slew and 29 capacitance pins over
fanout limit (8), every corner                 not reported                 7 pins over (root clock buffers at 16)
clock-pin slew at typical (limit 150 ps)       301 ps on 3 pins             met (127 ps)
=============================================  ===========================  ==========================================

In r07 the SRAM clock leads outside the window are those of ``u_kram_b`` ``A_CLK`` (up to 0.453 ns) and ``u_log``
(up to 0.435 ns) at the slow corner, and those of ``u_hist[2]`` (0.032 to 0.079 ns) and of ``u_kram_b`` ``A_CLK``
and ``B_CLK`` (down to 0.093 and 0.044 ns) at the fast corner. IR drop, DRC, LVS, routing and antenna checks pass in
r07. The DRC did not check metal density.

* The SRAMs have no production test from the chip's pins. BIST is tied off and the windows are read-only.
* The timing model has no power tables and no minimum output delays.
* Two testbench runs fail in r07, on the RTL and on both gate-level netlists. In the run ``gaps`` the block flags a
  jump on every channel in the third epoch of valid samples after a gap of three epochs in ``adc_valid``, which the
  CMCU specification rules out. In the run ``windows`` a window read that waits for the initialization of the Kalman
  RAM and is cut by ``hresetn`` returns its word to the next read, where the interface specification drops it.
* Every ``dds_ftw`` pin is driven by a hold delay cell (``sg13g2_dlygate4sd3_1``) after its output buffer, so its
  transition grows quickly with the load (up to 1.29 ns at 0.19 pF at the slow corner in r07). Keep the wires to the DDS
  short or buffer them near the pins.
