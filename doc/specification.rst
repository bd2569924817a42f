==================
CMCU specification
==================

The clock monitoring and control unit (CMCU) measures the phase of each atomic standard of the payload against the master
reference, tracks each standard with a Kalman filter, combines them into an ensemble timescale and steers the DDS so that it
follows that timescale. The chip has one CMCU. It is a flat block named ``cmcu`` in IHP SG13G2, clocked at 122.76 MHz, with
one history SRAM per channel, three more SRAM macros and about 31,000 standard cells planned. The parameter ``CHANNELS`` sets
the number of standards (3 to 5). It is 3 in this implementation, the count that comes nearest the planned size (run
record r01, First synthesis and channel count), so the block has six SRAM macros.

Ports and registers are specified in the CMCU interface specification. This document gives the function, the clocks and
resets, the floorplan, the power grid and the clock tree. Each unit has its own section below.

Function
========

Every ``mclk_d2`` cycle each channel takes one 14-bit beat-note sample from its ADC. The sample is mixed with the sine and
cosine of a numerically controlled oscillator (NCO) that all channels share, and the products are decimated by 1,024 in a
third-order CIC filter. Once per measurement epoch the dumped I and Q words are handed to a shared CORDIC on ``mclk``, which
resolves their angle, unwraps it to a 32-bit phase and writes it to that channel's phase history.

The Kalman engine then runs a three-state filter (phase, frequency, drift) for each channel in turn through one 24 x 24
multiply-accumulate pipeline. An innovation outside the channel's gate sets the channel's jump flag, raises ``irq`` when
enabled, and reinflates the channel's covariance. After the last channel the ensemble unit on ``mclk_d4`` forms
inverse-variance weights, advances the timescale by the weighted mean of the channels' phase changes, and runs a servo that
sets the 48-bit DDS tuning word ``dds_ftw``. The tuning word ramps to each new target over one epoch. Each target is
written to the steering log.

A 64-bit baseband bus of the signal generator passes through the block from west to east in exactly two ``mclk`` register
stages. It has no other connection to the CMCU.

Software reaches the block through a 32-bit AHB-Lite slave on ``hclk``. Configuration is written to a staging bank and
made active as a whole at an epoch boundary after a commit. Status returns once per epoch. The history, log and Kalman
memories can be read through windows. A divider monitor flags a stuck divided clock.

Measurement epoch
-----------------

An epoch is 2,048 ``mclk`` cycles (16.68 us), which is 1,024 ``mclk_d2`` cycles and 512 ``mclk_d4`` cycles. An 11-bit
epoch counter on ``mclk`` is the time base of the block. The dividers, the CIC dump, the CORDIC start, the commit, the
status snapshot and the ensemble hand-off are all decoded from it, so their phase against the epoch is fixed by
construction.

================  =========================================================================
Epoch count       Event
================  =========================================================================
2047 -> 0         CIC dump (``mclk_d2`` edge), hand-off to the ensemble (``mclk_d4`` edge),
                  active configuration loaded if a commit is pending
0 to 45           Kalman parameters copied into ``u_kram_b``
32                CORDIC starts, 20 cycles a channel, history words written
after CORDIC      Kalman update of channels 0 to ``CHANNELS`` - 1, at most 320 cycles each
2040              status snapshot sent to ``hclk``
================  =========================================================================

With five channels the CORDIC and the Kalman engine finish by epoch count 1,800, so the schedule keeps about 240 cycles
of margin for every permitted ``CHANNELS``.

Numeric formats
---------------

=====================  ==================================================================
Word                   Format
=====================  ==================================================================
ADC sample             14-bit two's complement
NCO phase              32-bit unsigned, one cycle = 2^32
Sine, cosine           16-bit two's complement
Measured angle         16-bit unsigned fraction of a cycle (LSB 2^-16 cycle)
Phase word             32-bit modular, LSB 2^-16 cycle, upper 16 bits whole cycles
History word           phase bits 31 to 1, bit 0 set for a valid measurement
``dds_ftw``            48-bit unsigned tuning word
=====================  ==================================================================

Phase words (unwrapped phase, history, Kalman phase and timescale phase) are modular. A difference of two phase words is
taken modulo 2^32 and read as a signed number. Only frequency, drift, covariances and gains saturate. The formats of the
Kalman states, covariances and gains are given in section Kalman engine, those of the weights and the servo in section
Ensemble and steering.

Clocks and modes
================

==============  ===========================  ==========  ====================================================
Clock           Source                       Period      Domain
==============  ===========================  ==========  ====================================================
``mclk``        port ``mclk``                8.146 ns    NCO, CORDIC, history, Kalman engine, SRAMs, bus
                                                         pipeline, steering log, MCLK side of the crossing
``mclk_d2``     divide by 2 of ``mclk``      16.292 ns   phasemeters
``mclk_d4``     divide by 4 of ``mclk``      32.584 ns   ensemble and the ``dds_ftw`` register
``adc_clk``     ``mclk_d2`` on its port      16.292 ns   reference of the ADC interface
``dds_clk``     ``mclk_d4`` on its port      32.584 ns   reference of the DDS interface
``hclk``        port ``hclk``                20.000 ns   AHB-Lite slave and staging bank
==============  ===========================  ==========  ====================================================

Each divider is one ``mclk`` register that takes its next value from the two low bits of the epoch counter, followed by
a clock multiplexer that selects ``mclk`` in test mode. Rising edges of ``mclk_d2`` and ``mclk_d4`` coincide with rising
edges of ``mclk``, and all three rise together at the epoch boundary. The divider registers have no asynchronous reset,
so ``mrst_n`` too changes them only at ``mclk`` edges and never shortens a phase. The three clocks are related, and
every path among them is timed at its true edge relation. ``hclk`` is asynchronous to all of them, and the HCLK/MCLK
boundary in ``cmcu_cdc`` is the only asynchronous boundary. The divided clocks never exchange data with ``hclk``.

The divided clocks leave the block as forwarded clocks on ``adc_clk`` and ``dds_clk``. The ADC launches ``adc_data`` and
``adc_valid`` on ``adc_clk``, and the DDS captures ``dds_ftw`` on ``dds_clk``, so both see the phase that the block uses.

The block has two modes. In functional mode (``func``) ``test_mode`` and ``scan_en`` are 0. In scan mode ``test_mode`` is
1, the dividers are bypassed so that every MCLK-family register is clocked from ``mclk``, the reset synchronizers are
bypassed so that the reset ports control every register, and the clock gates are held open. Scan shift (``scan_en`` = 1)
and capture (``scan_en`` = 0) both run at 25 MHz on ``mclk`` and ``hclk``, and both are timed in the ``shift``
constraints.

Dividers, monitor and resets are specified in section Clocks, resets and crossings.

Size
====

The statement of work plans the block at about 31,000 standard cells for four channels, and sign-off's size check
allows 1.5 times the plan (46,500 cells) in the synthesized netlist. With ``CHANNELS`` = 3 synthesis gives 66,727 cells
(66,717 without ties and buffers, the figure that sign-off counts), about 2.15 times the plan and 1.43 times the bar.
The block therefore misses its planned size, and the size check stands as an open item on the sign-off list. Meeting
the bar needs a smaller architecture, since the three largest units below already come to 50,036 cells.

The count of each unit below is that of the synthesis at RTL freeze (commit a3d74fd, 66,726 cells with the six SRAM
macros). The netlist is flat after mapping, so registers are counted by their names and every other cell is counted
with the unit whose registers it drives (``scripts/unit_map.py``).

==============================================  ======  =====
Unit                                             Cells  Flops
==============================================  ======  =====
Ensemble (``u_ensemble``)                       20,474  1,603
Phasemeters with CIC filters (3)                17,497  1,773
Kalman filter (``u_kalman``)                    12,065  1,422
Crossings and active configuration (``u_cdc``)   5,523  1,428
CORDIC (``u_cordic``)                            3,610    377
AHB slave and staging bank (``u_ahb``)           3,336  1,228
NCO (``u_nco``)                                  2,034    107
Steering log control (``u_steer_log``)             542    187
History writer (``u_history``)                     289    114
Clocks and resets (``u_clkrst``)                   286     80
Baseband bus (``u_bus_pipe``)                      128    128
Constants and cells driving no register            942      0
==============================================  ======  =====

The clamp of the Kalman normalizing addend, an RTL change after the freeze, adds 29 cells and 4 flops to the Kalman
filter (12,094 cells, 1,426 flops, 66,757 cells in all at commit 7f6ca34). The carry-save multiplier stage 1 (commit
4a9a8c4) keeps 240 stage 1 register bits where the carry-propagated partial products kept 124 (66,679 cells with 8,550
flops). The mends after that (the divider reset and measurement gate, the Kalman re-acquisition, the AHB transfers after
``hresetn`` and the snapshot timing) give the 66,727 cells with 8,580 flops above. Scan flops, the clock trees, the
reset and port buffers and timing repair add about a quarter to the count. The routed count of each run is given in its
run record.

Floorplan
=========

The die is 2,751.84 um by 1,375.92 um, twice as wide as high, and the core inside it is 2,706.72 um by 1,353.24 um
(5,639 sites by 358 rows of 3.78 um). The outline was fixed at RTL freeze from the first full pass (run r06), whose routed
standard cells (1,312,174 um2) and macros (581,795 um2) fill 51.7% of this core. The margin between core and die is 21.6 um
on the west and east and 11.34 um on the south and north.

Macro sizes and areas come from the kit's LEF views:

========================================  ===================  ============  ==========================
Macro                                     Size (um)            Area (um2)    Instances (3 channels)
========================================  ===================  ============  ==========================
``RM_IHPSG13_1P_512x32_c2_bm_bist``       416.64 x 191.34      79,720        ``u_hist[0..2]``
``RM_IHPSG13_2P_256x32_c2_bm_bist``       702.83 x 136.97      96,267        ``u_kram_a``, ``u_kram_b``
``RM_IHPSG13_1P_512x64_c2_bm_bist``       784.48 x 191.34      150,104       ``u_log``
========================================  ===================  ============  ==========================

With three channels the macros take 581,798 um2, 15.9% of the core.

.. code-block:: text

    north:  AHB pins, hclk, hresetn, irq (x = 0 to 700)
    +---------------------+-----------------------------+------------------+
    | AHB slave, staging  | u_kram_a   R0, pins down    | u_log  R0,       |
    | bank, CDC           |  Kalman datapath (200 um)   |  pins down       |
    |                     | u_kram_b   MX, pins up      |  steering log    |
    |                                                                      |
    | bb_in -> stage 1 ====== bus channel, no macros ====== stage 2 -> bb_out, dds_ftw, dds_clk
    |   history control     CORDIC, unwrap         ensemble, DDS register  |
    |              phasemeters, NCO, dividers, resets                      |
    | u_hist[0] u_hist[1]  MX, pins up | ADC, mclk |        u_hist[2] MX |
    +----------------------------------------------------------------------+
    south:  adc_data, adc_valid, adc_clk, mclk, mrst_n, scan pins (250 um either side of the core's centre line)

Macros are placed R0 (pins south) or MX (pins north) only, because their Metal2 signal pins and Metal4 supply pins need
vertical access. Every pin edge faces a standard-cell region at least 40 um deep, and channels between macros are at least
40 um wide. The history macros sit in the south corners with their pins up, so that the history writer in the middle band
reaches all of them.

The two Kalman RAMs share one x-span at the north centre and face each other across a band that holds the whole Kalman
unit, because the MAC multiplies a word of each RAM and the engine writes its results back into both. The band is sized
from the unit's placed cells, measured by ``scripts/unit_area.py`` on the placed database of run r07, at the placement
density of 0.70:

=============================================  ==============
Item                                           Value
=============================================  ==============
Kalman cells (12,364) after placement repair   193,856 um2
with the placer's padding of two sites a cell  238,722 um2
rows needed at density 0.70 over 702.83 um     486.5 um
band between the RAMs, with both 10 um halos   506.5 um
=============================================  ==============

The band therefore offers 342,000 um2 of rows for 238,722 um2 of padded cells. The placer keeps most of the unit there,
because its operands and results connect only to the two RAMs, and the unit's inputs from the phasemeters and its
outputs to the ensemble are narrow. About a quarter of the MAC registers (124 of 447 in the placement of 3ac42ef) still
settle south of ``u_kram_b``, towards the phasemeters. A placement region for the band made the placer diverge (GPL-0302
gave a negative target density, then GPL-0305), and folding those cells back into the band after placement cost 1.4 ns
of setup at the slow corner, so neither is used.

Both the macro pins and the read data paths have length limits, checked on the placed database by ``make
macro-reach``:

* Every register that takes an SRAM's read data lies within 100 um of its pin (Manhattan distance between the pin and
  the cell's centre). The registers that take an SRAM's read data directly or through one gate are placed beside
  their pins after global placement, so the SRAM's access time is not followed by a long wire. The registers that
  drive an SRAM's inputs stay with the logic that feeds them, because the path from such a register to the pin has a
  full cycle and no logic, while its own input path may not (``u_cordic.hist_word`` of the history SRAMs missed
  setup by 1.1 ns when placed at the pins).
* Every MAC or datapath register that a Kalman RAM's read data reaches lies within 1,200 um of the register that took
  the word. This is the band's width plus its height, so such a register lies inside the band's reach of the pin row.
  A read word spans the whole 700 um pin row and every partial product combines all its bits, so the cone of a MAC
  register is inherently about as wide as the RAM.
* No net is longer than 1,400 um after repair (``repair_design -max_wire_length``), just above the resizer's optimum
  repeater spacing on this kit (1,372 um, its warning RSZ-0065). A shorter limit adds repeaters where one strong
  driver serves: run r08 with 400 um put chains of them into the Kalman operand nets. The 30% slew and capacitance
  margins of repair keep size-1 drivers off long wires.

The history SRAMs and the steering log are checked for the first limit only. Their read data go to the AHB window path
(``u_cdc.mwin_rdata_q``), up to 2,400 um away, which has a full ``mclk`` cycle with no logic of its own.

The south centre between the inner history macros holds the phasemeters, the NCO and the CIC filters beside the ADC pins. The
floorplan script derives every pin span, macro position and channel from the core, so the same script serves any
outline.

Placement regions are not used. The placer treats a region as a fence that no other cell may enter, and with fences around
the clock cells and the bus registers it diverged (GPL-0304), so the few cells that must sit by a pin are moved there after
global placement and legalized with the rest:

* The divider registers and bypass multiplexers of ``mclk_d2`` and ``mclk_d4`` are placed beside the ``mclk`` pin, where
  the divided trees start, so that the clock tree stage finds them there and moves no clock cell.
* The first bus stage is placed at the west edge beside its ``bb_in`` pins and the second at the east edge beside its
  ``bb_out`` pins, so the bus crosses the core once, between the stages.
* The registers at each SRAM's pins are placed beside their pins, just outside the halo.
* Each reset synchronizer, with the test-mode reset multiplexer behind it, is placed at the centre of the reset pins that
  it drives, so that the reset tree that repair builds from it reaches every sink within one clock period.

The units find their pins by their wires. The phasemeters and the NCO settle under the ADC pins, the AHB slave, its staging
bank and the crossings under the AHB pins in the north-west, and the ensemble in the east near the ``dds_ftw`` pins and its
``mclk`` crossings. The unit picture of each routed run (``runs/figures``) shows where each unit went.

A horizontal band about 480 um high across the middle of the core holds no macro. It carries the baseband bus and the
phasemeter-to-Kalman traffic on Metal2 to Metal4, so that neither competes with the grid for Metal5 over a macro.

Spare cells
-----------

Spare cells let you change the logic after tape-out in the metal layers alone. They are placed in clusters over the
core after global placement, and detailed placement legalizes them with the other cells. Each cluster holds the cells
below in one row, with every input tied low and every output open.

==================  =====  ==========  ==========
Cell                Count  Width (um)  Area (um2)
==================  =====  ==========  ==========
``sg13g2_inv_2``    2      1.92        14.5
``sg13g2_nand2_1``  2      1.92        14.5
``sg13g2_nor2_1``   2      1.92        14.5
``sg13g2_mux2_1``   1      4.80        18.1
``sg13g2_buf_2``    2      2.40        18.1
``sg13g2_tielo``    2      1.92        14.5
cluster             11     24.96       94.3
==================  =====  ==========  ==========

The inverters and buffers correct a polarity, a slow edge or a hold miss, the NAND and NOR gates build small functions
with the inverters, and the multiplexer adds a select or a bypass. The cluster holds no flop, because a flop that is
kept from repair stops the clock tree builder. A tie cell drives at most 8 inputs, the kit's fanout limit, so the 15
inputs of a cluster take two.

The pitch is chosen so that every cell has a cluster within about 150 um of Manhattan wire. A cluster at the centre of
a square tile lies within one side length of every point of the tile, so the core is divided into 18 columns and 9 rows
of tiles 150.4 um square. Each cluster is placed on the row nearest its tile's centre that lies in the tile and has room
for it. Fifteen tiles have no such row. Six of them lie under the history SRAMs in the south row of tiles, and nine
under ``u_kram_a`` and the steering log in the north row.

===================================================  ==============================
Item                                                 Value
===================================================  ==============================
tiles, 18 by 9 of 150.4 um                           162
tiles under the SRAMs and their halos                15
clusters                                             147
spare cells                                          1,617
spare cell area                                      13,869 um2
share of the standard cell area (1,310,968 um2)      1.06%
utilization added to the core                        0.38%
farthest standard cell from a cluster (placed)       151 um
===================================================  ==============================

In r17's final database (release 1.2; r16's the same) the standard cells, spares included, and the macros fill 52.0%
of the core (release 1.1: 51.7% without spares). A cluster fills 0.4% of its tile, so the local placement density
hardly changes. The clock report counts the spares in a row of their own, apart from the logic.

Power grid
==========

The grid has Metal1 rails on every row, horizontal Metal5 stripes and vertical TopMetal1 stripes. The TopMetal1 stripes are
the block's supply pins, which the chip's TopMetal2 grid crosses. Over the rows the Metal5 stripes are 2.0 um wide, and VDD
and VSS alternate every five rows (18.9 um). Each stripe lies in the middle of a row, clear of the rails, and joins every
TopMetal1 stripe of its net that it crosses. The rails reach TopMetal1 through via stacks at each crossing, so a stripe over
a rail would cut them. Metal5 stripes run over every macro at a pitch that crosses its Metal4 ``VDD!``, ``VDDARRAY!`` and
``VSS!`` pins. Signals use Metal1 to Metal5 and nothing above. The static drop limit is 3% on each rail, all of it at this
level.

Wire parasitics
===============

Placement, the clock tree and global routing repair the block on estimated wires, and the finish stage and sign-off
time it on the OpenRCX extraction of the routed wires. The estimates take their wire resistance and capacitance from
``flow/layer_rc.tcl``. The global-route estimate uses one value for each routing layer and a resistance for each via,
and the Steiner estimate of placement uses one value for signal nets and one for clock nets. The values are nominal,
and each corner scales them by the factor that the extraction takes (1.11 at slow, 1.0 at typical, 0.89 at fast).

The nominal values come from the routed block of run r07. The extracted capacitance and resistance of its 79,064
routed signal nets were fitted by least squares to each net's routed length on every layer, its vias and its pins.
The resistance fit is exact and gives the extraction rules' 0.44 ohm/um on every layer and the tech LEF's 20 ohm on
every via. The capacitance fit explains 97% of the spread. Coupling capacitance is counted in full, as in sign-off,
and the estimate puts it to ground. The Steiner values are fitted to the Steiner length, for signals on the nets of 100 um
or more and for clocks on the nets of the default rule, so they take in the detours round the macros and the vias,
which the Steiner tree does not see.

====================  ===================  ===================  =====================  ========================
Layer or net type     Resistance (ohm/um)  Capacitance (fF/um)  Coupling part (fF/um)  Platform (ohm/um, fF/um)
====================  ===================  ===================  =====================  ========================
Metal2                0.44                 0.140                0.034                  2.54, 0.169
Metal3                0.44                 0.150                0.056                  1.54, 0.183
Metal4                0.44                 0.165                0.056                  0.63, 0.166
Metal5                0.44                 0.182                0.109                  0.68, 0.086
Via1 to Via4          20 ohm a via         none                 none                   2 ohm a via
Steiner, signal nets  1.84                 0.181                not split              2.07, 0.173
Steiner, clock nets   3.47                 0.134                not split              2.49, 0.145
====================  ===================  ===================  =====================  ========================

The platform values are those of the kit's ``setRC.tcl``, fitted on other designs and applied at every corner
unscaled. They put half the capacitance on Metal5, where a quarter of the signal wire runs, and a tenth of the via
resistance, which the high layer resistances partly made up for. Metal1 carries no estimated wire, because the
estimate reaches every pin through Via1 and a Metal2 stub.

Re-estimated on the r07 databases, the new values bring the estimates much closer to the extraction. The table gives
setup at the slow corner and hold at the fast corner in the functional mode, with the extraction that the finish stage
reads.

===================================  =================  ==========================  =====================
Parasitics                           ``mclk`` WNS (ns)  Setup TNS, all clocks (ns)  Hold WNS at fast (ns)
===================================  =================  ==========================  =====================
Extraction (final.odb)               -2.404             -412.1 (818 endpoints)      -0.135
Global route, platform values        -0.570             -17.5 (76 endpoints)        +0.013
Global route, ``flow/layer_rc.tcl``  -1.562             -284.4 (764 endpoints)      -0.121
Placement, platform values           -0.036             -0.1 (3 endpoints)          +0.031
Placement, ``flow/layer_rc.tcl``     -0.833             -159.4 (914 endpoints)      +0.024
===================================  =================  ==========================  =====================

The estimate still reads the worst paths about 0.8 ns better than the extraction. They run from the Kalman RAMs
through the multiply-accumulate datapath, where long nets run side by side on Metal5. On the nets of the 200 worst
paths Metal5 carries 0.211 fF/um, of which 0.145 fF/um is coupling. Taken for the whole block, that value brings ``mclk`` to
-2.152 ns but overstates the total negative slack by a third and that of ``mclk_d4`` elevenfold, so the file keeps the
value of the whole block. Nets shorter than 20 um carry about a quarter more estimated than extracted capacitance,
because of the estimate's pin stubs, which matters little since their delay is mostly the driver's. The clock trunks
of the ``clock_trunk`` rule extract at 0.44 ohm/um, the minimum-width value, although the rule doubles their width.
The rules hold a single width for each layer.

The values hold for the kit's extraction rules, the r07 floorplan and the global-route layer adjustments. After a change
to any of them, you should run ``scripts/rc_correlation.sh`` on the routed build and fit the values again.

On the later floorplan and RTL the estimate errs the other way. Run r09 read ``mclk`` at -2.06 ns at global routing and
-0.64 ns on the extraction of the same routed block, and trial r10u -0.30 ns and -0.05 ns.

The correlation was repeated on run r15's routed database before the ECO stage (``scripts/rc_correlation.sh`` with
``RC_ROUTED_DB=10_detail_route``, so that every path of the extraction exists in the global-route database;
runs/r15-rc-correlation.txt). Setup at the slow corner and hold at the fast corner, all clocks:

========================================  =================  =====================
Parasitics                                Setup WNS (ns)     Hold WNS at fast (ns)
========================================  =================  =====================
Extraction (10_detail_route)              +0.060             +0.004
Global route, platform values             -0.376             -0.057
Global route, ``flow/layer_rc.tcl``       -0.263             +0.103
Global route, fitted values unscaled      -0.057             +0.076
Placement, ``flow/layer_rc.tcl``          +0.052             +0.034
========================================  =================  =====================

The per-layer capacitance fitted again lies within 8% of the file's (Metal2 0.133, Metal3 0.151, Metal4 0.153,
Metal5 0.174 fF/um) and the layer resistance at the same 0.44 ohm/um, but the estimate's wire resistance over all
nets is about a quarter above the extraction's, most on nets under 20 um. Global routing therefore reads setup about
0.3 ns pessimistic and hold about 0.1 ns optimistic; the 0.10 ns hold margin of the clock tree stage and of global
routing covers the second. The values above still stand: release 1.2 does not refit them.

Clock tree
==========

The MCLK tree, the two divided trees and the HCLK tree are built in one run of the tree builder. Insertion delay from the
``mclk`` pin is at most 2.7 ns to MCLK sinks and 3.0 ns to divided-clock sinks. Skew is at most 0.6 ns within each domain
and between the MCLK and divided-clock sinks of every crossing path, at the slow and at the fast corner, because hold on
the crossings at the fast corner depends on it. There is no clock gate on ``mclk_d2``, because the CIC integrates in every
cycle and a gate's delay would use up the divided insertion budget.

The ``mclk`` pin is at the south centre. One root buffer (``sg13g2_buf_16``) a row above the pin drives the MCLK tree, the
two divider registers and the MCLK inputs of the two bypass multiplexers. The dividers and multiplexers are placed within
100 um of the pin after global placement and fixed there before the trees are built, because the tree builder otherwise
moves each multiplexer to the centre of its sinks, up to 1,000 um away on unbuffered wires. Each divided root is an
``sg13g2_buf_16`` beside its multiplexer, so the three trees start within a few tens of microns of each other.

===========================  ===========================================================================
Item                         Choice
===========================  ===========================================================================
Buffers                      ``sg13g2_buf_4``, ``sg13g2_buf_8``, ``sg13g2_buf_16``; ``sg13g2_buf_16`` at the roots
Leaf clusters                at most 8 sinks, the kit's fanout limit
Clock driver fanout          at most 8: a tree buffer left with more loads hands them, in groups of at
                             most 8 by position, to buffers of its own size at each group's centre,
                             before the root delays and SRAM taps are set
Trunk buffer spacing         500 um
Trunk nets                   clock nets that drive only clock buffers, routed at twice the width and twice
                             the spacing (rule ``clock_trunk``) on Metal3 to Metal5
Leaf nets                    default rule, Metal3 to Metal5
Wire estimate while built    Metal5 horizontally and Metal4 vertically, where global routing puts the trunks
Register clock pin slew      150 ps, the sign-off limit at the typical corner, read at the slow corner. The
                             clock tree stage gives every register clock pin over 95 ps on its estimate a
                             ``sg13g2_buf_4`` of its own beside the register, and the ECO stage's functional
                             pass does the same for a pin still over 150 ps after routing
Hold margin after the tree   0.10 ns in the repairs of the clock tree stage and of global routing, against
                             0.03 ns in placement
===========================  ===========================================================================

The clock pin buffer serves registers that the tree builder hangs on an upper-level net far from that net's driver. In
run r12, ``u_kalman.pc_q[3]`` sat on ``clknet_7_66__leaf_mclk_regs`` about 350 um from its ``sg13g2_buf_16`` driver,
beside three leaf buffers, and its clock pin slew was 175 ps at the typical corner and 210 ps at the slow corner on the
routed extraction; ``u_kalman.u_mac.addend_shift_m1_q[0]`` had 164 ps and 202 ps. Reading the typical-corner limit at the
slow corner leaves margin, since the slow slew is the larger by about a fifth. Across the 8,554 register clock pins of
r14 the routed slew was within 5% of the tree stage's estimate at the 99th percentile, but the three pins that broke
the limit after routing read 0.099 to 0.119 ns on the estimate and 0.179 to 0.290 ns routed. The tree stage's 95 ps
threshold takes them in, with about a dozen pins in all.

The hold margin after the tree comes from the same comparison. Between the tree stage and the routed database of r13
and r14, fast-corner hold fell by 0.077 ns at the 99th percentile of the endpoints under 0.25 ns, and by 0.066 to
0.11 ns at the six endpoints that failed after routing with the old margin of 0.03 ns. From global routing to the
routed database it fell by 0.049 ns at the 99th percentile and by 0.05 to 0.07 ns at those six.

Each tree is built for its own sinks and then brought level. The ``mclk_d2`` and ``mclk_d4`` trees are late by the divider
register's clock-to-output and the multiplexer, about 0.35 ns at the slow corner, and the ``mclk_d4`` sinks lie furthest
from the pin, in the ensemble. Delay buffers (``sg13g2_buf_4``) are added at the roots of the earlier trees until each tree's
mean arrival is within 0.1 ns of the latest, as far as the insertion limits allow. The target is thus equal mean insertion
in the three MCLK-family domains, so that crossing skew is the spread of the two trees alone.

SRAM clock pins are part of the MCLK domain. Each SRAM is clocked 0.1 to 0.4 ns before its pin-edge registers at both
corners, because its read data leaves less than 0.8 ns of the cycle at the slow corner. The clock report holds the
lead over the earliest pin-edge register. The lead shrinks to about 0.45 of its slow-corner value at the fast corner,
so the window leaves 0.22 to 0.40 ns at the slow corner for every pin-edge register, and the routed target is 0.31 ns.

Each SRAM and its pin-edge registers form a branch of their own. The registers are taken off the tree before it is
built. Afterwards they are grouped by position, at most 8 to a leaf buffer (``sg13g2_buf_4``), and a branch buffer at
their centre drives the leaf buffers. A root buffer between the branch buffer and the macro drives both the branch
buffer and the SRAM clock pins. The two buffer levels give the lead, and the registers of one branch arrive within a
few picoseconds of each other on the estimate.

The skew within the MCLK domain counts the SRAM clock pins, which are the domain's earliest sinks by design, so each
branch is placed in time against the latest other MCLK register on the tree stage's estimate: its SRAM clock pins are
aimed 0.45 ns before that register, which leaves 0.15 ns of the 0.6 ns limit for the clock-pin slew buffers added
later and for the spread of routing, and its registers one lead later. The root hangs on the register tree net that
brings the branch registers nearest their target without passing it, and ``sg13g2_buf_8`` pads at the root's input
then delay the whole branch, SRAM pins and registers alike, until the registers are within 0.06 ns below the target.
A branch that no tree net within reach brings early enough stays late; its registers may arrive up to about 0.29 ns
after their target before they, and not the latest other register, end the domain's skew at 0.6 ns.

The clock tree stage predicts the routed lead as its estimate plus an offset for each SRAM, and trims the lead when
the prediction falls outside 0.25 to 0.37 ns: a ``sg13g2_buf_8`` in front of the SRAM shortens it by about 0.1 ns, and
one in front of the branch buffer lengthens it by as much. A step that brings the prediction no nearer 0.31 ns is
taken out again. The offsets come from trial r15t, the branch structure built from the placement of this release: the
lead at global routing less the tree stage's estimate, less the 0.015 ns by which global routing overstated the routed
lead in r14.

===============  ===================  ======================  ==========================
SRAM             Offset, r15t (ns)    Earlier tap, r13/r14    Trim in r15
===============  ===================  ======================  ==========================
``u_hist[0]``    +0.024               -0.004                  none
``u_hist[1]``    +0.028               -0.069                  none
``u_hist[2]``    +0.021               -0.042                  none
``u_kram_a``     +0.048               -0.045                  pad in front of the SRAM
``u_kram_b``     +0.061               -0.058                  pad in front of the SRAM
``u_log``        +0.060               -0.057                  pad in front of the SRAM
===============  ===================  ======================  ==========================

The earlier taps hung each SRAM on a distant tree net, whose wire the estimate overstated, so their routed lead came
out below the estimate. On a branch of its own the SRAM's wire is short, while the branch and leaf nets of the
registers route longer than estimated, most on the 700 to 780 um pin edges of the Kalman RAMs and the steering log.
The forwarded clocks ``adc_clk`` and ``dds_clk`` are branches of the divided trees, balanced against the port
registers of their interfaces.

The routed trees of release 1.2, run r17 (clock report on the final database, extracted parasitics; r16's figures are
the same within 1 ps; run r15, the first build of release 1.2, in brackets):

=======================================  ==========================  ==========================
Figure (limit)                           Slow                        Fast
=======================================  ==========================  ==========================
``mclk`` insertion min / max (2.7 ns)    1.66 / 2.21 (1.50 / 2.22)   0.69 / 0.94 (0.62 / 0.94)
``mclk_d2`` insertion min / max (3.0)    1.79 / 1.94 (1.78 / 1.93)   0.74 / 0.81 (0.74 / 0.81)
``mclk_d4`` insertion min / max (3.0)    1.82 / 2.06 (1.83 / 2.06)   0.77 / 0.89 (0.78 / 0.90)
``mclk`` skew (0.6)                      0.548 (0.721)               0.249 (0.320)
worst crossing skew (0.6)                0.303 (0.334)               0.134 (0.149)
SRAM clock lead, least (0.1 to 0.4)      0.262 to 0.323 (0.264)      0.102 to 0.132 (0.103)
=======================================  ==========================  ==========================

In r15 the branches were hung where their registers met the mean register arrival, and the tree stage's choice of net
is coarse (only nets with room under the fanout limit within 1,000 um qualify): the Kalman RAMs, the steering log and
``u_hist[1]`` came out about 0.1 ns early and ``u_hist[0]`` and ``u_hist[2]`` about 0.3 ns late already on the
estimate, and routing moved the whole tree alike by about +0.06 ns. The earliest SRAM clock pin (``u_hist[1]``, 1.527
ns) then lay 0.72 ns before the latest register. In r16 and r17 the SRAM clock pins arrive at 1.73 to 1.90 ns, no
longer the domain's earliest sinks, and the skew runs from a register at 1.683 ns to one at 2.231 ns. The lead of
``u_kram_a`` at the fast corner keeps only 2 ps inside its window, as in r15. In r07 the ``mclk`` skew missed at the
slow corner, from the gated branches arriving about 0.2 ns early; from r12 to r14 the split of the gated branches' 16-
and 32-load drivers added a level there and the skew met its limit, though no trial separated the split from the other
changes.

In the shift mode every register is on a port path, through ``scan_en`` and the raw resets, so the port skew window
of 1.2 ns (3% of the 40 ns scan period) holds for the divider registers too. They sit at the ``mclk`` root, about
1.5 ns before the mean of the other registers, because their outputs start the divided trees. A later tap would close
that gap by only about half of its delay, since about half of the family's registers are divided sinks, and 1.2 ns
would need about 0.7 ns more, which breaks the ``mclk`` insertion limit or the crossing skew. The divider registers are
therefore listed in the sign-off configuration as registers clocked apart for pin timing (``[[timing.offset]]``).

Two coarse clock gates (``sg13g2_slgcp_1``) serve the Kalman datapath and the CORDIC. Each opens on its unit's activity and on
``scan_en`` or ``test_mode``.

Scan
====

Every flop is replaced by its scan twin before the power grid is built, and the chains are stitched after global
placement, in the order of the flops' positions. Chains 0 to 6 carry the MCLK family and chain 7 every ``hclk`` register,
so each chain shifts on one tester clock. The MCLK-family flops are taken branch by branch (``mclk_d2``, the CORDIC's gated
clock, ``mclk``, the Kalman datapath's gated clock, ``mclk_d4``) and cut into seven chains of equal length. Where a chain
passes from one branch to the next, a lockup latch (``sg13g2_dllrq_1``, transparent while its clock is low) clocked by the
branch it leaves holds the last bit for half a cycle. No chain ends on the first stage of a synchronizer.

Each ``scan_out`` port is the AND of its chain's last flop and ``test_mode``, so it is 0 in functional mode.

=====  ===========================================  ============
Chain  Clock branches                               Scan flops
=====  ===========================================  ============
0      ``mclk_d2``                                  999
1      ``mclk_d2``, CORDIC gate                     999
2      CORDIC gate, ``mclk``                        999
3      ``mclk``                                     999
4      ``mclk``, Kalman gate                        998
5      Kalman gate, ``mclk_d4``                     998
6      ``mclk_d4``                                  998
7      ``hclk``                                     1,457
=====  ===========================================  ============

The lengths are those of the stitching report of the current build (``5_stitch_chains.txt``). Chain 7 is longer than
the others, because it holds all the ``hclk`` registers.

.. include:: units/control.rst

.. include:: units/measurement.rst

.. include:: units/kalman.rst

.. include:: units/ensemble.rst
