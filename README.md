# CMCU

The clock monitoring and control unit of a navigation satellite's payload timing ASIC, in IHP SG13G2 at 122.76 MHz.
Each of its channels measures one atomic standard's beat note against the master clock, a Kalman filter tracks its
phase, frequency and drift, and an ensemble of the channels steers a DDS tuning word. An AHB-Lite slave holds the
configuration and status, and a 64-bit baseband bus passes through in two register stages. The block is flat
(`cmcu`), with `CHANNELS` = 3 and six SRAM macros (one history SRAM per channel and three more), four clocks (`mclk`, `mclk_d2`, `mclk_d4`, `hclk`) and two
modes (`func`, `shift`).

![Routed CMCU](runs/figures/cmcu_routed_r12.png)

Routed layout of run r12, the current design: history SRAMs along the south edge, the Kalman RAMs at the north centre
facing each other across the Kalman band, the steering log north-east. The unit picture
(runs/figures/cmcu_units_r12.png) draws each unit in its own colour with the macros named. Release 1.0's layout, run
r07, is in runs/figures/cmcu_routed_r07.png and runs/figures/cmcu_units_r07.png.

![CMCU units](runs/figures/cmcu_units_r12.png)

## State: run r12, no release 1.1

Since r12, the flow buffers the `scan_in` ports at scan stitching (f89b8be), the ECO stage mends the nets that a pass's
extraction finds open with up to two mending passes that route them again whole (f89b8be), buffers register clock
pins over the 150 ps clock slew limit beside their registers (2d869ee), and repairs hold when either corner misses
(26d9b9d). Run r13 (run record r13) takes these through `make signoff`; until its record says otherwise, the figures
below are r12's.

**The block is not signed off, and release 1.1 is not declared.** The figures below come from run r12 (run record
r12), which took the current design through sign-off but not as the single clean `make signoff` from an empty
`build/` that a release needs:

- `make signoff` from a clean clone of 1765a10 with an empty `build/` (12 back-end threads) rebuilt the block
  through detailed routing in 1 h 19 min and stopped in the ECO stage's shift-mode pass (DRT-0206).
- After bc98221 (flow/eco.tcl only), `make signoff` ran again in the same clone and `build/`: the stages through
  detailed routing kept their databases (their inputs were unchanged) and the ECO stage ran again. Its functional pass
  met every functional limit on the flow's extraction; its shift-mode pass stopped on one routing violation.
- By hand, the functional pass's database was taken as the ECO result and signed off; sign-off found four clock nets
  open and the eight `scan_in` ports driving the first scan flops with no buffer, and was stopped.
- By hand, flow/eco.tcl of 520c910 ran a shift-mode pass on the functional pass's database with those four clock nets
  routed again whole and a buffer at each `scan_in` port. Sign-off on its output passed every timing check of
  `slack` in both modes at the three corners, and found one clock net open; it was stopped to rename eight cells and
  nets whose names start with a digit, and `make signoff` then ran finish, the GDS and sign-off from it.

Sign-off of the final database (run record r12, section Sign-off of the final database): every timing check of
`slack` passes (setup, hold, recovery and removal in both modes at the slow, typical and fast corners, the `hrdata`
budget), every `electrical` item passes (slew, capacitance, fanout, port buffers), and `bench` (14 of 14), `gatesim`
(20 of 20), `coverage`, `mutants`, `equiv`, `crossings`, `ir`, `power`, `macros`, `sdc`, `exceptions`, `goals` and the other checks
pass. It fails on one open clock net, `clknet_4_1_0_mclk_regs` (`parasitics`, `lvs`, `routing`), on the clock-pin
slew at the typical corner on two pins (`clocks`, 175 ps against 150 ps), and on the `slack` and `electrical` pending
rows, under which nothing failed any more (removed after the run). The kit's DRC deck finds three Metal3
minimum-area violations, all on that open net. Sign-off ended SIGNOFF FAIL (21 passed; failed: routing, drc, lvs,
parasitics, slack, electrical; open: clocks), and runs/signoff.csv holds its record. The project's clock report
misses the SRAM lead of the three history SRAMs.

Release 1.0 (commit 9d528c9, run r07) stays buildable from its commit; it ended SIGNOFF OPEN with slow-corner setup at
-2.42 ns after routing, about 150 slew, capacitance and fanout pins, and two failing bench runs.

Changes since release 1.0, all in run r12:

- RTL, each change for a failing run or a timing miss (design review, Changes after the freeze): the window read
  handshake drops the word of a read cut by `hresetn` (run `windows`); `hrdata` comes straight from a register, with
  one wait state on register reads (the `hrdata` output budget); the Kalman MAC clamps the addend of its normalizing
  operations, so the 48-bit accumulator cannot wrap, and REINF_PHASE resets to 0x0100_0000, so a channel carries a gap
  of 10 epochs after its first update (run `gaps`); and multiplier stage 1 keeps its partial products in carry-save
  form, so no carry-propagate adder follows the Kalman RAM read in that cycle (review row T1, 4a9a8c4).
- Floorplan: the band between the Kalman RAMs is sized from the Kalman unit's placed area (506.5 um instead of
  200 um), and the registers that take each SRAM's read data are placed beside its pins (within 43 um, was 441 um).
  `make macro-reach` holds the read data limits, in CI.
- Estimates: the per-layer wire RC is fitted to r07's extraction and scaled per corner (runs/r07-rc-correlation.txt,
  specification section Wire parasitics). It now errs pessimistic: r12 read -0.23 ns at global routing and +0.06 ns
  on the routed extraction.
- Repair: a 1,400 um wire limit with 30% slew and capacitance margins; after the last legalization of placement and of
  the clock tree stage, setup is repaired by sizing alone, and global routing and the ECO stage size only (run records
  r09 and r10).
- Clock tree: every clock driver keeps within the fanout limit of 8 (seven drivers of 16 and 32 loads split into 16
  added buffers in r12).
- Back end: the ECO stage between detailed routing and finish has a functional pass, a shift-mode hold pass and a
  second functional pass; it counts fanout among the electrical repairs, keeps 0.10 ns of hold margin, repairs hold
  when either corner misses, and routes again whole the clock nets that a pass's routes change in place (run record
  r12). After each route it finds the clock nets whose wires hold a segment reduced to a single point, the cause of
  every open clock net of r12 and r13, and routes them again whole; a pass stops before writing if one is left, and
  nets that a pass's extraction still finds open are routed again by up to two mending passes (run record r13). The
  functional pass gives each register clock pin over the 150 ps clock slew limit (read at the slow corner) a buffer
  of its own. An ECO pass run by hand can name nets to route again whole and input ports to buffer.
- Scan: each `scan_in` port drives its chain through a buffer placed at the port (f89b8be).
- Sign-off configuration: the divider registers are listed as clocked apart for pin timing in the shift mode, with the
  reason written in the specification's clock tree section.

## Targets and results

Run r12 unless named otherwise: its final database, built by 1765a10 through detailed routing, bc98221's ECO
functional pass and 520c910's ECO pass run by hand (run record r12). Sign-off figures are sign-off's own, with its
extraction. The
bench, coverage and mutant rows are those of the RTL at 4a9a8c4, which r12 carries unchanged. Release 1.0's figures
(r07) are in that commit's README.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| standard cells | about 31,000 planned at four channels; corrected plan at three (Size section) | 66,679 after synthesis, 82,495 in the final database | r12 synthesis, clock report |
| die and utilization | 3,780,000 to 3,786,400 um2, aspect 2.0, 52% | 2,751.84 x 1,375.92 um, 51.7% (cells 1,311,497 um2, macros 581,795 um2) | r12 clock report |
| setup and hold, both modes | 0 at every corner | met at slow, typical and fast; worst setup +0.025 ns, worst hold +0.091 ns (sign-off); +0.059 ns (`mclk`, slow) and +0.097 ns (`mclk`, fast) in the project slack table on the flow's extraction | r12 sign-off `slack`; slack table |
| `hrdata` output budget | 0 | met (+7.37 ns slow, project slack table) | r12 sign-off `slack` |
| recovery and removal | 0 | met in both modes at every corner | r12 sign-off `slack` |
| insertion delay from the `mclk` pin | 2.7 ns to `mclk`, 3.0 ns to divided sinks | max 2.12 `mclk`, 1.94 `mclk_d2`, 2.12 `mclk_d4` (slow); 0.90, 0.81, 0.93 (fast) | r12 clock report |
| skew within a domain, and on crossings | 0.6 ns | `mclk` 0.456 (slow), 0.216 (fast); crossings at most 0.301 (slow) | r12 clock report |
| SRAM clock lead over its pin-edge registers | 0.1 to 0.4 ns at both corners | pass on 5 of 8 pins; the three history SRAMs miss (least -0.007 ns slow, -0.008 ns fast, on `u_hist[2]`) | r12 clock report |
| clock-pin slew (sign-off `clocks`) | 150 ps at typical | 175 ps on 2 of 8,554 pins (`clknet_7_66__leaf_mclk_regs`), both modes | r12 sign-off `clocks` |
| port skew in shift (sign-off `clocks`) | 1.2 ns | met, with the divider registers held apart as an offset | r12 sign-off `clocks` |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits | none over (sign-off `electrical`, 19 of 20 items; the 20th asked for the pending row to go) | r12 sign-off `electrical` |
| parasitics complete, LVS, routing | every loaded net; clean | 1 of 81,126 nets open: `clknet_4_1_0_mclk_regs`, in three pieces (LVS) with three Metal3 minimum-area violations (routing); every other item of the three checks passes | r12 sign-off `parasitics`, `lvs`, `routing` |
| static IR drop | 3% per rail | 0.11% (1.28 mV on `VDD`), 0.07% (0.86 mV on `VSS`) | r12 sign-off `ir` |
| power of the sustained workload, typical corner | none given | 63.3 mW on the bench run `workload` (r07: 63.1 mW) | r12 sign-off `power` |
| gate-level simulation | every run | 20 of 20 items on r12's netlists | r12 sign-off `gatesim` |
| DRC (kit deck) | clean | 3 Metal3 minimum-area violations, on the open clock net; 3 of 4 items pass (5,816 s; density not checked) | r12 sign-off `drc` |
| bench runs | 12 at most, under 40 s | 10 runs, 10.2 s of simulation; 14 of 14 items pass | r12 sign-off `bench` |
| RTL coverage | 90% of lines and branches | 98.4% of lines, 97.8% of branches | sign-off `coverage` at 4a9a8c4; r12 `coverage` passes |
| mutants caught | 85% of 30, 70% of 20 in control | 27 of 30 (90%), 19 of 20 in control (95%); survivors 19, 22, 30 and 112, argued equivalent in doc/verification.rst | r12 sign-off `mutants` (the same at 4a9a8c4) |
| control outputs known after reset (four-state run) | none unknown | none unknown | r12 `make fourstate` |
| scan chains flushed | every chain | 8 chains (1,013 to 1,458 flops), 0 of 1,547 bits wrong in each | r12 scan flush of the routed netlist |
| hand-off views | every view | `make views` on the r12 build: Liberty at slow, typical and fast, LEF abstract, netlists with and without supplies, SPEF at three corners, SDC of both modes, GDS | r12 |
| timing models against the routed database | 20 ps | 122 checks a corner pass at slow, typical and fast; self-test rejects a moved arc | r12 `make check-views` |

## Tools

The sign-off command `signoff` (installed on the machine) is the project's sign-off; only its SIGNOFF PASS counts.
The flow also needs Yosys with `read_slang`, OpenROAD, OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout and Python 3, with the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2` and the OpenROAD flow platform files in `$FLOW_HOME/platforms/ihp-sg13g2`, both read at run time.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off `lock`, `design`, `bench`, `coverage` and `mutants`, the flow through placement, the early sign-off run on the placed database, the floorplan and scan check and its self-test, the SRAM read data reach check and its self-test, the scan flush of the placed netlist and its self-test; ends with `N passed, N failed` |
| `make place` | synthesis, floorplan, scan flop replacement, power grid, global placement, scan stitching, repair, detailed placement |
| `make gds` | continues from placement: clock trees and post-tree repair, global routing with antenna repair, detailed routing, the ECO stage, fill, extraction at both corners, the final database, netlist and SPEF, and the GDS |
| `make eco` | the post-route ECO stage on the routed database: a functional pass (slew, capacitance, fanout, setup at slow, hold at fast), a shift-mode hold pass and a second functional pass, each legalizing the changed cells, routing again and extracting, or handing its input on when it has nothing to repair; part of `make gds` |
| `make macro-reach` | holds the placed database to the SRAM read data limits (pin to capture register 100 um, Kalman capture register to MAC register 1,200 um); `make macro-reach-selftest` shows it fail with one register moved away |
| `make unit-picture` | the picture of the units in their own colours with the macros named, from the placed database or `PICTURE_DB` |
| `make views` | the hand-off views under `build/cmcu/views/`: Liberty timing models at the slow, typical and fast corners with the forwarded clocks, LEF abstract, netlists with and without supply and fill cells, SPEF at each corner, the SDC of both modes with every name resolved, and the GDS |
| `make check-views` | compares a sample of every port group's arcs of each timing model with the database at its corner, read and in use in OpenSTA |
| `make check-views-selftest` | shows the view check failing on a copy of the slow model with one setup arc moved by 0.2 ns |
| `make slack-table` | worst setup and hold slack, endpoint count and worst endpoint for each pair of clocks and port group, in both modes at every extracted corner, and the crossing skew, in `reports/slack_table.txt` |
| `make slack-table-selftest` | shows the slack table failing when a false path cuts the `mclk_d2` to `mclk` paths |
| `make power-report` | power at the typical corner with a stated input activity, in `reports/power_typ.txt` |
| `make signoff` | rebuilds to GDS, then runs `signoff run signoff/cmcu.toml` in full and the project's own checks (scan flush of the routed netlist, four-state reset run, clock report with routed parasitics, view check, slack table and their self-tests); ends with `N passed, N failed` |
| `make early` | `signoff run signoff/cmcu.toml --early` on the placed database |
| `make check-floorplan` | holds the placed database to the floorplan targets |
| `make fourstate` | four-state Icarus run from unknown memories: no control output unknown after reset |
| `make scan-flush` | shifts a pattern through all eight scan chains of the netlist and checks each chain's length and content |
| `make scan-flush-selftest` | shows the flush failing on a copy of the netlist in which one chain skips a flop |
| `make clock-report` | insertion delay, skew, crossing skew, SRAM clock lead, forwarded clocks and utilization at both corners, from the clock tree database |
| `make clock-report-selftest` | shows the clock report failing on the placed database, which has no tree, and on a tightened insertion limit |
| `python3 model/make_cases.py` | regenerates `tests/cases/` from the model |

`build/` holds every result and is rebuilt from the committed files. Each stage is redone when the content of its
inputs changes.

## Documents

- doc/specification.rst: the function, clocks, floorplan, power grid, clock tree and each unit
- doc/interface.rst: ports, registers, windows and the outcome where requests meet
- doc/integration.rst: the integration guide for the chip team
- doc/verification.rst: the testbench and its runs
- doc/design_review.rst: review findings and the tests that cover them
- runs/: the run table and a record of each run that decided something

## Open items

Each miss stands in `signoff/pending` with its figure, cause and attempts. None of the changes after release 1.0 is
closed until one clean `make signoff` of them passes sign-off.

- No clean run of the current flow has reached sign-off. Run r12 did so only with a continuation after a flow change
  and two by-hand ECO steps (run record r12).
- Open clock nets after the ECO stage: the ECO's incremental route reroutes in place clock nets next to the nets it
  is given (about 100 to 145 a pass), and a few of these reroutes leave the net open with no routing violation
  (four after r12's functional pass, one after its by-hand pass; the next pass's router stops on them with DRT-0206).
  The pass routes again whole the clock nets whose wire element count changed, which misses some. OpenSTA's
  `report_parasitic_annotation -report_unannotated` on the pass's extraction names the open nets; since 62dd6ec each
  ECO pass stops on such a net, but does not yet route it again. The final database of r12 keeps one open clock net
  (`clknet_4_1_0_mclk_regs`, in three pieces with three Metal3 minimum-area violations), which sign-off's
  `parasitics`, `lvs` and `routing` checks fail.
- The ECO stage's shift-mode pass on r12 stopped with one Metal3 spacing violation inside a clock net after routing
  every clock net again; the same pass run by hand, with only the open nets routed again, routed clean.
- The fitted wire estimate reads pessimistic at global routing (r12: -0.23 ns against +0.06 ns extracted for
  `mclk`); the correlation has not been repeated on the current floorplan.
- The clock report misses the SRAM clock lead on the three history SRAMs (r12: least lead down to -0.007 ns at the
  slow and -0.008 ns at the fast corner against 0.1 to 0.4 ns); the Kalman RAMs and the steering log pass.
- Scan chains' input ports were buffered by the by-hand ECO pass only; the scan stitching connects each `scan_in`
  straight to its first flop, which sign-off's `port_buffers` item rejects, so a clean rebuild of the current flow
  would fail that item until the stitching adds the buffer.
- The divider registers' port skew in the shift mode is listed in the sign-off configuration as an offset with its
  reason (specification, clock tree section).
- The Kalman filter's tuning (Kalman engine specification, Gaps and reset values): a gap that starts in the epoch after
  seeding or after a jump is not carried, so an `adc_valid` dropout there raises a jump flag, which review finding R9
  rules out; a standard more than about 4,100 LSB per epoch off is never acquired; and the `gaps` run watches only five
  epochs after the measurements return.
- The Kalman unit does not fit the band wholly: 124 of the 447 MAC registers settle south of `u_kram_b`, towards the
  phasemeters, and a placement region for the band made the placer diverge (run record r08 trials).
- Size: three channels give 82,495 standard cells in r12's final database (clock report), about 2.7 times the 31,000 of the statement of work. The
  specification's Size section gives the corrected plan per unit.
- Four mutants survive at 4a9a8c4: two hold a clock gate open in functional mode, which changes no output, and the
  bench may not look inside the block (sign-off's design check refuses it), so the gated clocks are not checked to
  stop; the Kalman window select and the ensemble's seeded record mutants are argued equivalent at the outputs
  (doc/verification.rst, Limits), in writing, not by proof.
- The SRAMs have no production test from the chip's pins: their BIST ports are tied off, the scan chains hold flops
  only, and the memory windows only read.
- Chain 7 holds every `hclk` flop (1,458 in r12) and is about 44% longer than the `mclk` chains (1,013 to 1,014 each),
  since each chain keeps to one tester clock.
- The four-state reset check (`make fourstate`, with `make fourstate-selftest` showing it fail without resets) runs
  in `make signoff`, not in CI, since it takes three minutes.

The block is flat, so no flat-timing script across a hierarchy is needed.
