==========================================
r03: placement with the new synthesis
==========================================

Commit 85e53d7, ``make place`` with every stage rerun, 4 threads, 4 minutes 13 seconds in all (synthesis 34 s,
repair 180 s). The netlist is the last row of r02, and a second build gave the same netlist and slack.

.. code-block:: text

    COUNT cells 73818 macros 6 buffers 7510
    Design area 1709730 um^2 65% utilization.
    tns max -1700.3
    WORST mclk      -2.947  u_cordic.channel_q[0]$_DFFE_PN0P_/Q -> meas_phase[14]$_DFFE_PN0P_/D
    WORST mclk_d2   -2.523  cic_dump$_DFFE_PN0N_/Q -> u_phasemeter[1].u_phasemeter.comb_q_q[26]$_DFFE_PN0P_/D
    WORST mclk_d4   -1.953  handoff$_DFFE_PN0N_/Q -> u_ensemble.timescale_freq_q[45]$_DFFE_PN0P_/D
    WORST hclk      -2.553  u_ahb.data_addr_q[5]$_DFFE_PN0P_/Q -> hrdata[3]

Hold is met at both corners (worst +0.032 ns, ``mclk`` at the fast corner). Every clock meets setup at the fast corner.

The worst endpoint of each unit at the slow corner:

=============================  ===========  ===========================================================
Unit                           WNS (ns)     Path
=============================  ===========  ===========================================================
CORDIC unwrap and offset       -2.95        channel select, 32-bit unwrap add and offset add in one cycle
Kalman MAC                     -2.81        48-bit accumulate with its feedback select
CORDIC iteration               -2.51        30-bit add after the barrel shift
NCO accumulator                -2.25        32-bit add, mapped as a chain
AHB read data                  -2.23        read multiplexer to ``hrdata``, 55% output budget
active configuration load      -2.21        commit enable with about 1,500 loads, repair did not buffer it
ensemble                       -1.95        hand-off enable into the timescale sums
phasemeter comb                -2.52        dump strobe into the comb subtract (``mclk`` to ``mclk_d2``)
=============================  ===========  ===========================================================

The placed ``mclk`` WNS misses the trial netlist's bar of -0.41 ns (5% of the period) by 2.5 ns. The adders are the
common cause (r02). The RTL changes that follow are: register the comb's dump select inside each phasemeter, split the
CORDIC unwrap and offset adds over two cycles, duplicate the commit enable per configuration group, and register the
AHB read data in the address phase with a bypass for a write in the previous data phase. None of them was made in this
run.

``signoff run --early`` on this database: lock, constrained (19 items), exceptions (3) and sdc (21) pass, with 42,393
timed endpoints; 8,295 scan data pins have no driver yet, which an early run allows. The floorplan check passes all its
items (orientation, legality, channels, halos, pin sides, Kalman band, middle band, pin edges, layers, scan flops).
