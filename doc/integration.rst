=================
Integration notes
=================

These notes are for the chip team that places the CMCU. The block is flat and has one level, ``cmcu``. Its ports and
registers are specified in the CMCU interface specification, and its function, clocks and floorplan in the CMCU
specification.

Hand-off views
==============

``make views`` writes the hand-off views below under ``build/cmcu/views/`` from the final database. They were written
once from the routed database of run r06, which does not meet its timing yet, so they serve for trial integration only.

==================  ===============================================================================
View                Content
==================  ===============================================================================
GDS                 the routed block with fill, top cell ``cmcu``
LEF                 abstract with pins, obstructions on Metal1 to Metal5, supply pins on TopMetal1
Liberty             timing model at the slow and fast corners, with the forwarded clocks
                    and the pass-through timing of ``bb_in`` to ``bb_out``
Verilog netlist     the final netlist, with scan stitched
SPEF                extracted parasitics at the slow (maximum RC) and fast (minimum RC) corners
SDC                 ``cmcu_func.sdc`` and ``cmcu_shift.sdc``
==================  ===============================================================================

Each Liberty view is written in a session with only its own corner loaded, from constraints without driving cells, so that
the fast view does not carry the slow clock-to-output and the driving cell is not counted twice.

Clocks
======

Drive ``mclk`` from the frequency generation unit and ``hclk`` from the fabric clock tree. The block divides ``mclk`` by 2
and 4 itself and forwards the divided clocks on ``adc_clk`` (south edge) and ``dds_clk`` (east edge). Route each forwarded
clock to its device alongside that device's data, and time the ADC and the DDS against those pins: ``adc_data`` and
``adc_valid`` are launched by the ADC on the rising edge of ``adc_clk``, and ``dds_ftw`` is captured by the DDS on the rising
edge of ``dds_clk``. The clock insertion inside the block is about 3 ns, which the abstract's latencies state.

``mclk`` and ``hclk`` are asynchronous to each other. No path between them needs a constraint at the chip level, because
every crossing is inside the block.

Port timing
===========

The port budgets assume the external half of each path, counted from the mean clock arrival at the block's port registers:

===========================  ========================  ==============================
Ports                        Reference                 Budget left to the chip
===========================  ========================  ==============================
``bb_in``                    ``mclk``                  input delay 45% of 8.146 ns
``bb_out``                   ``mclk``                  output delay 45% of 8.146 ns
``adc_data``, ``adc_valid``  ``adc_clk``               input delay 40% of 16.292 ns
``dds_ftw``                  ``dds_clk``               output delay 50% of 32.584 ns
AHB inputs                   ``hclk``                  input delay 55% of 20 ns
AHB outputs, ``irq``         ``hclk``                  output delay 55% of 20 ns
===========================  ========================  ==============================

Every input is characterized with an ``sg13g2_buf_4`` driver and every output with a 10 fF load. The baseband bus is
registered twice on ``mclk`` inside the block, which is the latency that the DAC path assumes.

Resets and test
===============

``mrst_n`` and ``hresetn`` are asynchronous, active low, and each must be held for the minimum length given in section
Clocks, resets and crossings of the CMCU specification. ``test_mode`` and ``scan_en`` are static in functional mode and must be
tied low there. In scan mode ``test_mode`` is 1, ``mclk`` and ``hclk`` run at 25 MHz, and eight scan chains run from
``scan_in[7:0]`` to ``scan_out[7:0]``: chains 0 to 6 on ``mclk`` and chain 7 on ``hclk``.

Power
=====

The supply pins are the vertical TopMetal1 stripes of ``VDD`` and ``VSS``. Cross them with the chip's TopMetal2 grid and
connect at every crossing. The block uses no layer above TopMetal1, and no signal above Metal5. The static drop budget of
3% per rail is used up inside the block, so the chip grid must deliver the supply at the TopMetal1 pins without further drop
allowance from this block.
