==================================
r05: placement with stitched scan
==================================

Commit f2799c5, ``make place`` with every stage rerun, 4 threads. The chains are stitched after global placement
(stage ``5_stitch``), repair sees the shift paths with ``scan_en`` free, and detailed placement repairs once more
after legalizing.

Stitching
---------

.. code-block:: text

    chain clock length lockups  wire_um  branches
    0     mclk     999       0    18127  mclk_d2
    1     mclk     999       1    19089  mclk_d2,cordic_gated
    2     mclk     999       1    20795  cordic_gated,mclk
    3     mclk     999       0    20130  mclk
    4     mclk     998       1    19722  mclk,kalman_gated
    5     mclk     998       1    21631  kalman_gated,mclk_d4
    6     mclk     998       0    20184  mclk_d4
    7     hclk    1457       0    27194  hclk

The first build with the chains lost 0.7 ns of ``mclk`` setup in repair. ``repair_design`` buffered one flop's Q net
differently once the chain's wire was on it, and setup repair stopped early, so repair now runs its setup pass twice.

The repair after legalization then strung a chain of 42 ``rebuffer`` cells (``sg13g2_buf_1``, one load each) into the
CORDIC's ``step_q`` to ``y_q[0]`` path, which took it to -0.751 ns:

.. code-block:: text

    2.81 ^ _066901_/Y (sg13g2_o21ai_1)
    3.04 ^ _066954_/Y (sg13g2_nand2b_1)
    3.19 ^ rebuffer9042/X (sg13g2_buf_1)
     ... 40 more buf_1, 0.10 to 0.13 ns each ...
    7.85 ^ rebuffer8999/X (sg13g2_buf_1)
    8.27 ^ u_cordic.y_q[0]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)

Removing that chain and legalizing again gave +0.002 ns with hold unchanged, so detailed placement now removes every
chain of eight or more ``rebuffer`` cells at its end. Removing chains of three or more right after the first repair,
tried in r04, made ``mclk`` worse, because repair then could not buffer again.

Results
-------

=====================================  ==================================  =======  ========================
Run                                    WNS mclk / d2 / d4 / hclk (ns)      Hold     Design area, util.
=====================================  ==================================  =======  ========================
r04c, no chains                        -0.08 / +0.01 / +0.07 / +0.67       +0.033   1,728,173 um2, 65%
r05, chains, 42-cell rebuffer chain    -0.75 / +0.03 / +0.05 / +0.59       +0.035   not kept
r05, chains, rebuffer chain removed    +0.002 / +0.032 / +0.049 / +0.590   +0.035   1,741,453 um2, 66%
=====================================  ==================================  =======  ========================

WNS is setup at the slow corner with estimated parasitics and ideal clocks, hold the worst at either corner. The
floorplan check passes every item on the placed database, chains included, and fails the spoiled copy on five items.
``make scan-flush`` on the placed netlist shifts 1,546 bits through each chain with no bit wrong and sees every
``scan_out`` held low in functional mode; its self-test skips one flop of chain 3 and fails that chain alone.
