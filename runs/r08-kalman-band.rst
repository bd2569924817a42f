==================================================
r08 trials: the Kalman band and the SRAM pin cells
==================================================

The trials ran the flow of 3ac42ef on the synthesized netlist of run r07 (the RTL of ae22ae9) in build folders of
their own, with the platform's wire RC, through global routing. They decided the floorplan that the clean run r08
starts from.

Band sizing
-----------

In r07 the band between ``u_kram_a`` and ``u_kram_b`` was 200 um, and the Kalman unit filled both sides of
``u_kram_b``, so its read data crossed the macro (unit picture of r07). The floorplan now sizes the band from the
unit's placed area, measured by ``scripts/unit_area.py`` on r07's placed database::

    Kalman band 506.52 um high for 238722 um2 of padded cells
    placed u_kalman.u_kram_b.u_macro                MX at 1180.32 578.34

The registers at each SRAM's pins are moved beside their pins after global placement (1,343 cells), and repair takes a
wire limit of 400 um with 30% slew and capacitance margins.

Two ways to pull the rest of the unit into the band failed:

* A placement region for the band, with the unit's cells found by their fan-in cones, made the placer compute a
  negative target density for the region and diverge::

      [WARNING GPL-0302] Target density 0.7000 is too low for the available free area.
      Automatically adjusting to uniform density -1.0600.
      Error: global_place.tcl, 67 GPL-0305

  As an inclusive region the placer ignored it.
* Folding the 2,669 Kalman cells that the placer put south of ``u_kram_b`` back into the band after global placement
  cost 1.4 ns at placement (``mclk`` setup -1.426 ns against -0.076 ns), so it was dropped.

Results
-------

========================================  ========================  ========================
Figure, slow corner                       r07 (200 um)              trial (506.5 um)
========================================  ========================  ========================
placed, mclk / mclk_d2 / mclk_d4          -0.04 / +0.03 / +0.06     -0.076 / +0.022 / +0.027
read data pin to capture register, worst  441 um                    43 um
Kalman capture to MAC register, worst     902 um                    1,185 um
MAC registers south of u_kram_b           most                      124 of 447
clock tree, mclk setup after repair       +0.014 ns                 -0.125 ns
global route, mclk / mclk_d2 / mclk_d4    -0.638 / -0.707 / +0.078  -1.138 / -0.520 / -0.111
global route overflow                     0                         0
design area after global route            not kept                  1,940,973 um2 (53%)
========================================  ========================  ========================

Global routing of the trial read worse than r07 with the same platform RC, and took 41 minutes (r07: 16). With the wire
RC fitted to the extraction (CMCU wire RC correlation, run r07) the same database reads ``mclk`` -1.40 ns on the MAC
partial products, ``mclk_d2`` -0.74 ns on the phasemeter combs and ``mclk_d4`` -1.26 ns in the ensemble, so the trial's
repair, which still used the platform values, saw too little of the load. The clean run r08 repairs with the fitted
values from placement on.

Not checked
-----------

The trials were not detail-routed, extracted or judged by sign-off. The growth of the area past the 52% of the
outline, from the wire limit's buffers, was not traced.
