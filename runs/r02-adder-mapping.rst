=====================================
r02: adder mapping in synthesis
=====================================

Commit 26fa4cc RTL at three channels, synthesis scripts varied, the rest of the flow unchanged (4 threads each).

After r01 the worst placed paths of every clock ran through plain carry chains. The NCO's 32-bit phase accumulator,
one adder between two registers, took 9.7 ns at the slow corner:

.. code-block:: text

    0.36 v nco_ftw[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
    1.57 v _098718_/X (sg13g2_and2_1)
    1.77 v _098719_/X (sg13g2_a21o_1)
     ... one and2 and one a21o for each bit ...
    9.67 v u_nco.phase_q[31]$_DFFE_PN0N_/D (sg13g2_sdfrbpq_1)

Yosys maps adders to a Brent-Kung prefix network, so the ripple chain came from ABC. The generic ``abc -fast`` inside
``synth`` recovers area on it without a delay target, and the liberty mapping cannot restore the lost depth.

===========================================================================  =========  ========  ========  ========  ========
Synthesis                                                                    Cells      mclk      mclk_d2   mclk_d4   hclk
===========================================================================  =========  ========  ========  ========  ========
flow of r01: generic ABC, then ``dch; map -B 0.9``                           62,135     -4.71     -3.09     -2.51     -2.50
ABC restructuring for delay (``&syn2; &if -g``, five rounds)                 60,276     -8.86     -6.58     -3.16     -3.14
the same, two rounds                                                         58,488     -8.93     -7.74     -3.39     -2.16
no generic ABC, liberty map unchanged                                        64,585     -5.42     -3.36     -3.57     -4.61
no generic ABC, two rounds of ``&syn2; &if -g``                              59,966     -6.41     -5.04     -1.30     -2.36
no generic ABC, Yosys's default delay script                                 57,433     -4.80     -1.88     -3.10     +1.13
no generic ABC, ``dch -f; map -D; upsize -D; dnsize -D``                     66,165     -2.95     -2.52     -1.95     -2.55
no generic ABC, ``dch -f; &nf -D; upsize -D; dnsize -D``                     55,485     -3.65     -2.76     -1.98     -1.84
===========================================================================  =========  ========  ========  ========  ========

Figures are the placed setup WNS in ns at the slow corner after repair and detailed placement. The row with ``map -D`` is now the
flow's synthesis. The ``&nf`` mapper gave 16% fewer cells and a better ``hclk`` but a worse ``mclk``, so it was not
taken. A delay target of 5,000 or 3,500 ps gave the same netlist as 8,146 ps: ABC reported that it could not
meet any target, because the unbuffered reset and enable nets with thousands of loads dominate its wire-load timing.
The NCO accumulator still maps as a chain in the chosen netlist (9.8 ns), so the adders remain the first cause of the
setup misses. The next step is to give ABC a netlist in which those nets are already buffered, or to keep the prefix
adders out of ABC, and it was not run.
