====
Runs
====

Each row is one run of the flow that decided something. WNS and TNS are setup figures at the slow corner, hold the worst
hold slack at either corner, at placement with estimated parasitics and ideal clocks up to r05; r06 gives sign-off's
figures on the routed layout in the functional mode, as does r07's routed row. The r07 ECO row gives the flow's own
figures on its extraction, with both corners loaded. The r08 rows give global routing's own estimate (the trial with
the platform's wire RC, the clean run with the fitted one) after its repair. Area is the design area that
detailed placement reports (standard cells and macros); utilization is over the 2,300 x 1,150 um planning core up
to r06 and over the 2,706.72 x 1,353.24 um core from r07.

======  ========  ==========  ==================================  =========  =======  ==========  ==========  ===================
Run     Commit    Stage       WNS mclk / d2 / d4 / hclk (ns)      TNS (ns)   Hold     Overflow    DRC         Area (um2), util.
======  ========  ==========  ==================================  =========  =======  ==========  ==========  ===================
r01     0914a74   placement   -4.84 / -3.75 / -2.98 / -1.75       -2,717     +0.027   not routed  not run     4 channels
r01     26fa4cc   placement   -4.71 / -3.09 / -2.51 / -2.50       not kept   +0.024   not routed  not run     1,663,972, 63%
r02     26fa4cc   placement   7 synthesis variants, see record    not kept   > 0      not routed  not run     see record
r03     85e53d7   placement   -2.95 / -2.52 / -1.95 / -2.55       -1,700     +0.032   not routed  not run     1,709,730, 65%
r04     a53d6b3   placement   -0.08 / +0.01 / +0.07 / +0.67       -0.275     +0.033   not routed  not run     1,728,173, 65%
r05     f2799c5   placement   +0.00 / +0.03 / +0.05 / +0.59       0          +0.035   not routed  not run     1,741,453, 66%
r06     f2799c5   routed      -2.02 at slow (all clocks)          -604       -0.012   0           0           1,893,969, 72%
r07     b8f7bc6   placement   -0.04 / +0.03 / +0.06 / +0.33       not kept   +0.031   not routed  not run     47.6% of the 52% core
r07     ae22ae9   routed      -2.42 at slow (all clocks)          -437       -0.014   0           see record  1,885,812, 51.5%
r07     cf00329   ECO pass 1  -1.90 at slow (all clocks)          -523       -0.002   not shown   0           1,891,934, 52%
r08     3ac42ef   global rt.  -1.14 / -0.52 / -0.11 / +0.50       -55.1      -0.131   0           not run     1,940,973, 53%
r08     105ef93   global rt.  -3.87 / -1.12 / +0.05 / +2.65       -204.8     +0.033   0           not run     1,950,336, 53%
r09     4a9a8c4   placement   -1.13 / +0.01 / +0.04 / +0.16       not kept   +0.040   not routed  not run     1,751,956, 48%
r09     4a9a8c4   global rt.  -2.06 / -0.19 / +0.15 / +1.94       -47.9      +0.029   0           not run     1,894,673, 52%
r09     4a9a8c4   routed      -0.64 / +0.49 / +0.39 / +1.93       -7.6       -0.025   0           0           not reported
r09     4a9a8c4   ECO pass 1  -2.11 / -0.60 / +0.36 / +1.96       -41.0      +0.003   0           0           1,896,537, 52%
r10t    0685fe7   placement   -0.07 / +0.01 / +0.05 / +0.19       not kept   +0.034   not routed  not run     1,748,523, 48%
r10t    0685fe7   clock tree  -0.93 / +0.04 / +0.05 / +1.77       -13.9      +0.030   not routed  not run     1,872,572, 51%
r10u    ceb3359   placement   +0.05 / +0.06 / +0.05 / +0.19       0          +0.034   not routed  not run     1,748,600, 48%
r10u    ceb3359   global rt.  -0.30 / -0.10 / +0.24 / +1.87       -3.1       +0.029   0           not run     1,888,334, 52%
r10u    ceb3359   routed      -0.05 / +0.45 / +0.33 / +1.89       -0.05      -0.034   0           0           1,888,503, 52%
r10u    64b988d   ECO pass 1  +0.12 / +0.18 / +0.47 / +1.92       0          -0.041   0           0           1,889,228, 52%
r12     1765a10   placement   +0.05 / +0.06 / +0.05 / +0.19       0          +0.034   not routed  not run     1,748,600, 48%
r12     1765a10   clock tree  -0.03 / +0.07 / +0.06 / +1.77       -0.03      +0.032   not routed  not run     1,873,251, 51%
r12     1765a10   global rt.  -0.23 / -0.16 / +0.19 / +1.91       -4.6       +0.029   0           not run     1,889,343, 52%
r12     1765a10   routed      +0.06 / +0.42 / +0.47 / +1.90       0          -0.054   0           0           1,889,517, 52%
r12     bc98221   ECO pass 1  +0.06 / +0.10 / +0.46 / +1.90       0          +0.007   0           0           1,892,632, 52%
r12     520c910   final       +0.06 / +0.53 / +0.90 / +1.90       0          +0.091   0           3 (1 net)   1,893,293, 52%
r13     f89b8be   placement   +0.05 / +0.06 / +0.05 / +0.19       0          +0.034   not routed  not run     1,748,672, 48%
r13     f89b8be   clock tree  -0.03 / +0.07 / +0.06 / +1.77       -0.03      +0.032   not routed  not run     1,873,323, 51%
r13     f89b8be   global rt.  -0.23 / -0.10 / +0.14 / +1.91       -4.1       +0.033   0           not run     1,889,341, 52%
r13     f89b8be   routed      +0.13 / +0.46 / +0.25 / +1.84       0          -0.036   0           0           1,889,531, 52%
r13     ce8a145   ECO pass 1  +0.12 / +0.02 / +0.25 / +1.85       0          +0.010   0           0           1,892,242, 52%
r13     ce8a145   final       +0.13 / +0.45 / +0.69 / +1.45       0          +0.093   0           0           1,892,763, 52%
r14     a011405   placement   +0.05 / +0.06 / +0.05 / +0.19       0          +0.034   not routed  not run     1,748,672, 48%
r14     a011405   clock tree  -0.03 / +0.07 / +0.06 / +1.77       -0.03      +0.032   not routed  not run     1,873,323, 51%
r14     a011405   global rt.  -0.23 / -0.10 / +0.14 / +1.91       -4.1       +0.033   0           not run     1,889,341, 52%
r14     a011405   routed      +0.13 / +0.46 / +0.25 / +1.84       0          -0.036   0           0           1,889,531, 52%
r14     a011405   ECO pass 1  +0.12 / +0.02 / +0.25 / +1.85       0          +0.010   0           0           1,892,242, 52%
r14     a011405   final       +0.13 / +0.45 / +0.69 / +1.45       0          +0.093   0           0           1,892,763, 52%
r15t    (tree)    clock tree  +0.01 / +0.05 / +0.07 / +1.81       0          +0.074   not routed  not run     1,884,718, 51%
r15t    (tree)    global rt.  -0.33 / -0.11 / +0.22 / +1.91       -5.9       +0.027   0           not run     1,900,550, 52%
r15     aa5d8d7   placement   +0.06 / +0.06 / +0.05 / +0.19       0          +0.034   not routed  not run     1,762,542, 48%
r15     aa5d8d7   clock tree  +0.01 / +0.05 / +0.06 / +1.81       0          +0.082   not routed  not run     1,884,807, 51%
r15     aa5d8d7   global rt.  -0.26 / -0.20 / +0.13 / +1.91       -5.3       +0.103   0           not run     1,902,296, 52%
r15     aa5d8d7   routed      +0.06 / +0.27 / +0.39 / +2.03       0          +0.004   0           0           1,902,552, 52%
r15     aa5d8d7   ECO pass 1  +0.05 / +0.26 / +0.39 / +2.03       0          -0.007   0           0           1,902,677, 52%
r15     aa5d8d7   final       +0.06 / +0.24 / +0.83 / +1.93       0          +0.029   0           0           1,903,880, 52%
r16t    (tree)    clock tree  -0.00 / +0.05 / +0.06 / +1.81       -0.001     +0.100   not routed  not run     1,884,979, 51%
r16t    (tree)    global rt.  -0.29 / -0.20 / +0.23 / +1.96       -4.6       +0.100   0           not run     1,901,623, 52%
r16     f0c8f58   placement   +0.06 / +0.06 / +0.05 / +0.18       0          +0.034   not routed  not run     1,762,542, 48%
r16     f0c8f58   clock tree  -0.00 / +0.05 / +0.06 / +1.81       -0.001     +0.100   not routed  not run     1,884,979, 51%
r16     f0c8f58   global rt.  -0.29 / -0.20 / +0.23 / +1.96       -4.6       +0.100   0           not run     1,901,623, 52%
r16     f0c8f58   routed      +0.02 / +0.29 / +0.60 / +2.06       0          -0.001   0           0           1,901,819, 52%
r16     f0c8f58   ECO pass 1  +0.02 / +0.06 / +0.60 / +2.06       0          +0.067   0           0           1,903,130, 52%
r16     f0c8f58   final       +0.02 / +0.51 / +1.05 / +2.06       0          +0.034   0           0           1,903,138, 52%
r16e    (eco)     ECO pass 1  +0.13 / +0.06 / +0.61 / +2.06       0          +0.067   0           0           1,903,134, 52%
r17     b587524   placement   +0.06 / +0.06 / +0.05 / +0.18       0          +0.034   not routed  not run     1,762,542, 48%
r17     b587524   clock tree  -0.00 / +0.05 / +0.06 / +1.81       -0.001     +0.100   not routed  not run     1,884,979, 51%
r17     b587524   global rt.  -0.29 / -0.20 / +0.23 / +1.96       -4.6       +0.100   0           not run     1,901,623, 52%
r17     b587524   routed      +0.02 / +0.29 / +0.60 / +2.06       0          -0.001   0           0           1,901,819, 52%
r17     b587524   ECO pass 1  +0.13 / +0.06 / +0.61 / +2.06       0          +0.067   0           0           1,903,134, 52%
r17s    4fae6e5   final       +0.13 / +0.51 / +1.05 / +2.06       0          +0.034   0           0           1,903,141, 52%
r18     c450f89   placement   +0.04 / +0.05 / +0.06 / +0.21       0          +0.035   not routed  not run     1,769,678, 48%
r18     c450f89   clock tree  +0.05 / -0.17 / +0.05 / +2.54       -0.245     +0.095   not routed  not run     1,890,725, 52%
r18     c450f89   global rt.  -0.30 / -0.26 / +0.10 / +2.59       -4.47      +0.087   0           not run     1,906,160, 52%
r18     c450f89   routed      +0.02 / +0.30 / +0.32 / +2.72       0          +0.020   0           0           1,906,345, 52%
r18     c450f89   ECO pass 1  +0.02 / +0.30 / +0.32 / +2.71       0          +0.019   0           0           1,906,505, 52%
r18     bf0dca7   ECO pass 1  +0.13 / +0.30 / +0.32 / +2.71       0          +0.019   0           0           1,906,511, 52%
r18     d0327c8   final       +0.13 / +0.62 / +0.72 / +1.89       0          +0.035   0           0           1,906,531, 52%
======  ========  ==========  ==================================  =========  =======  ==========  ==========  ===================

Records: r01 First synthesis and channel count, r02 Adder mapping in synthesis, r03 Placement with the new synthesis,
r04 Synthesis by module, read select, placed repair, r05 Placement with stitched scan, r06 First full pass to GDS and sign-off, r06 ECO trial of the post-route ECO stage, r07 The 52% outline, placement
by the pins, clock tree, and the clean rebuild with sign-off, r07 ECO the ECO stage on the r07 database, r08 trials:
the Kalman band and the SRAM pin cells, r08 clean run of 105ef93, stopped in detailed routing, r09 clean run of
4a9a8c4, stopped in the ECO stage, r10 repair trials (r10u from r09's synthesis with the flow of ceb3359; its routed row
is the flow's own extraction, with both corners loaded), r12 release run of 1765a10 and bc98221 with its ECO and
sign-off steps (rows up to ECO pass 1 give the flow's own figures, the routed ones on its extraction; the final row gives
the project slack table's WNS on the final database, sign-off's worst hold and sign-off's DRC markers), r13 release
run of f89b8be continued at ce8a145 (rows up to routed are f89b8be's stages, kept by the continuation; the ECO row
gives the flow's own figures on its extraction with both corners loaded; the final row as for r12), r14 release run of
a011405, release 1.1 (one clean ``make signoff``; rows as for r13), r15t trial of the release 1.2 clock tree and global routing
on the spare-cell placement, run from the working tree before aa5d8d7 (offsets of r13 and r14 in the SRAM lead
prediction, slew buffers on the SRAM branches, the old hold margin at global routing; run record r15), r15 release run
of aa5d8d7, release 1.2 (one clean ``make signoff``; rows as for r13, the ECO row after the first of its two repairing
passes), r16t trial of the SRAM branches placed against the latest register, from r15's placement (its stages equal
r16's; run record r16), r16 release run of f0c8f58, release 1.2 (rows as for r15; its final row's ``mclk`` +0.02 ns
is the slack table's on the flow's extraction, where sign-off reads -0.016 ns at one endpoint), r16e trial of r16's
first ECO pass with setup repair added to it, from r16's routed database, the flow's eco.tcl changed in the trial's
copy only (its row on the pass's own extraction; not finished or signed off; run record r16), r17 release run of
b587524, release 1.2 (one clean ``make signoff``, stopped in its sign-off step on a stale pending row; rows up to routed
equal r16's, whose stage reports r17's repeat byte for byte), r17s ``make signoff`` again at 4fae6e5 on r17's build,
which rebuilt no stage (final row as for r16: the slack table's ``mclk`` on the flow's extraction, sign-off's worst
hold; run record r17), r18 release run of release 1.3 (``make signoff`` from a clean clone of c450f89 to detailed routing;
its first ECO stage, the c450f89 row, was stopped in pass 3; continued at bf0dca7 from the ECO stage and signed off
at d0327c8; rows as for r17; run record r18).
