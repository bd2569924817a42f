========================================
r01: first synthesis and channel count
========================================

Commit 0914a74, ``make place`` with ``CHANNELS`` = 4, 4 threads.

The first synthesis of the complete RTL at four channels gave far more cells than the plan's 31,000:

.. code-block:: text

    71,083 cells, 9,863 flip-flops, 1.054 mm2 of standard cells (no macros, no buffers)
    the default ABC script added another 70,788 sg13g2_buf_1, so its buffering step was removed

The same flow at three channels (commit 26fa4cc) gave 62,135 cells after synthesis (8,290 flip-flops) and 69,540
placed cells, of which 7,249 are buffers. Five channels would be larger again and no longer fit the south edge of the
floorplan. Three channels come nearest to 31,000, so ``CHANNELS`` is 3.

The size comes from the function as planned, not from a single unit. The four phasemeters took about 21,000 cells at
four channels (two 14 x 16 multipliers and a 46-bit CIC each), the ensemble about 15,000 (capture registers, 64-bit sums,
the servo state and its multiplier), and the staging bank with its active copy about 2 x 2,000 flip-flops. The
sign-off bar for the synthesised netlist (1.5 times the locked 62,000) is not at risk, but the planned size is missed
by a factor of two, and the row ``plan:cells`` in signoff/pending records it.

Placed timing at the slow corner (estimated placement parasitics, ideal clocks):

==========  ====================  =====================
Clock       4 channels (0914a74)   3 channels (26fa4cc)
==========  ====================  =====================
mclk        -4.84 ns              -4.71 ns
mclk_d2     -3.75 ns              -3.09 ns
mclk_d4     -2.98 ns              -2.51 ns
hclk        -1.75 ns              -2.50 ns
==========  ====================  =====================

Hold was positive at both corners in both runs (worst +0.027 ns, ``mclk`` at the fast corner).
