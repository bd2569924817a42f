=====================================================
r04: synthesis by module, read select, placed repair
=====================================================

Three changes, each judged at placement with 4 threads, the rest of the flow as in r03. The figures are the placed
setup WNS at the slow corner with estimated parasitics and ideal clocks.

Synthesis by module
-------------------

``read_slang`` flattens the design unless it is given ``--keep-hierarchy``, so in r02 and r03 ABC mapped the whole
block as one circuit. Its required time then came from the deepest cone of the block, and area recovery turned every
shorter adder into a chain. With the modules kept until after mapping, each module is mapped against its own critical
path. The hierarchy is flattened after ABC, so the netlist and the register names stay as before.

.. code-block:: text

    r03   repair start   WNS -10.650  TNS  -771.4   2592 violating endpoints
    r04a  repair start   WNS  -5.910  TNS  -278.5   2628 violating endpoints
    r04a  repair end     WNS  -1.759  TNS   -37.1     57 violating endpoints, worst hrdata[0]

The NCO accumulator and the CORDIC unwrap now map as prefix adders. The rest of the worst paths were the AHB read
multiplexer to ``hrdata`` (a chain of about 20 gates), and a Kalman multiplier partial product behind a chain of 26
``rebuffer`` cells that setup repair had strung on a side path.

Removing every chain of three or more ``rebuffer`` cells after repair and repairing again without new buffers made
``mclk`` worse (-1.04 ns against -0.62 ns), so that change was not kept.

Read select in the address phase
--------------------------------

The AHB slave now decodes the register number in the address phase into a one-hot select register, so the data phase
holds only an AND-OR tree from the registers to ``hrdata``. Register reads keep zero wait states, and what a read
returns is unchanged. The bench passes with the change (13 of 13 items).

Repair after legalization
-------------------------

Detailed placement lost up to 0.3 ns of the repaired slack. The detailed placement stage now repairs setup and hold
once more after legalizing, and legalizes the changed cells again.

Results
-------

==========================================  =========  ================================  ==========  =======
Run                                          Cells      WNS mclk / d2 / d4 / hclk (ns)    TNS (ns)    Hold
==========================================  =========  ================================  ==========  =======
r03 (flat synthesis)                         73,818     -2.95 / -2.52 / -1.95 / -2.55     -1,700      +0.032
r04a synthesis by module                     74,977     -0.62 / -0.17 / +0.00 / -1.78     not kept    +0.017
r04b r04a and the read select                not kept   -0.30 / -0.05 / -0.02 / +0.71     not kept    +0.026
r04c r04b and repair after legalization      74,233     -0.08 / +0.01 / +0.07 / +0.67     -0.275      +0.033
==========================================  =========  ================================  ==========  =======

Cells are placed standard cells and macros without fill (r04c: 7,386 buffers, 8,415 flops); synthesis gives 66,705
cells for r04b and r04c. Hold is the worst at either corner, always ``mclk`` at the fast corner. The design area of
r04c is 1,728,173 um2, 65% of the planning core.

In r04c five ``mclk`` endpoints miss, the worst at -0.075 ns (``u_cordic.channel_q[1]`` to
``u_cordic.meas_phase[31]``, the channel select into the unwrap and offset adds). The trial netlist's bar of -0.41 ns
on ``mclk`` is met. Routing, the clock tree and extracted parasitics were not run in this record.
