# CMCU

The clock monitoring and control unit of a navigation satellite's payload timing ASIC, in IHP SG13G2 at 122.76 MHz.
Each of its channels measures one atomic standard's beat note against the master clock, a Kalman filter tracks its
phase, frequency and drift, and an ensemble of the channels steers a DDS tuning word. An AHB-Lite slave holds the
configuration and status, and a 64-bit baseband bus passes through in two register stages. The block is flat
(`cmcu`), with `CHANNELS` = 3 and six SRAM macros (one history SRAM per channel and three more), four clocks (`mclk`, `mclk_d2`, `mclk_d4`, `hclk`) and two
modes (`func`, `shift`).

![Routed CMCU](runs/figures/cmcu_routed_r18.png)

Routed layout of release 1.3 (run r18): history SRAMs along the south edge, the Kalman RAMs at the north centre facing
each other across the Kalman band, the steering log north-east. The unit picture (runs/figures/cmcu_units_r18.png)
draws each unit in its own colour with the macros named. The pictures of earlier runs (r14 to r17) carry their run
names in the same folder.

![CMCU units](runs/figures/cmcu_units_r18.png)

## State: release 1.3 (commit d0327c8, run r18), SIGNOFF OPEN on the size miss alone; not signed off in full

**Release 1.3 mends six defects of release 1.2's RTL** (changes below), each with a bench test that fails on the RTL of
4a9a8c4 and passes now (doc/verification.rst). **Run r18 laid it out and signed it off: SIGNOFF OPEN, with every check
passing but `size`, which signoff/pending lists, and `make signoff` ended "10 passed, 0 failed"** (run record r18). The
block misses its planned size (below), so release 1.3 is not signed off in full.

Run r18 is `make signoff` from a clean clone of c450f89 with an empty `build/` (12 back-end threads, an empty `HOME`),
started at 11:05 UTC on 27 December. Its ECO stage left setup at +0.021 ns on the flow's extraction, inside the stage's
own margin of 0.05 ns, so it was stopped there, the ECO stage was mended (bf0dca7), and `make signoff` went on in the
same clone and build at bf0dca7 from the ECO stage (13:19 UTC). The clone was brought forward to d0327c8 (documents, the
pending row's text and the scan flush bench, none of them a stage input) before the sign-off step. It built the GDS at
14:40 UTC; its stages to detailed routing took 4,601 s and the ECO stage 4,748 s. Later commits change documents, run
records and, in 1db2452, the bench's transfer loops (one loop serves both; every run's check count, the coverage and the
mutant figures are unchanged on the sign-off bench of 1db2452). No ECO script or metal patch of an earlier release lies
outside the flow, so none is carried.

Sign-off of r18's final database (`signoff run signoff/cmcu.toml -j 6 --record`): SIGNOFF OPEN, 27 passed, open: `size`
(not applicable: lock, frozen, rebuilt, levels, faults, record); worst setup +0.105 ns (functional, slow, into
`u_kalman.instr_q[46]`), worst hold +0.035 ns (shift, fast), power 61.4 mW, IR drop 0.09% on `VDD` and 0.06% on `VSS`,
`drc` 3 of 3 items (2,655 s). The project's checks in the same run all pass: scan flush of the routed netlist, four-
state reset run, clock report (`mclk` skew 0.481 ns slow, every SRAM clock lead inside 0.1 to 0.4 ns at both corners),
view check, slack table and spare cell report, each with its self-test where it has one. The hand-off views (`make
views`) come from r18's build. The release bars (`signoff run --release`) were not run, since the open size row fails
them.

**The block misses its planned size.** The locked limits plan the block at 31,000 cells, and sign-off's `size` check
allows 1.5 times that, 46,500 cells, in the synthesized netlist. Release 1.3's netlist has 66,717 (buffers and ties
aside, 66,727 in all; release 1.2's 66,669). The miss is listed in signoff/pending (row `cmcu:size:cells`), so sign-off
reads SIGNOFF OPEN and not SIGNOFF PASS, and **neither release is signed off in full**. Meeting the bar needs a smaller
architecture (specification, Size). Release 1.2's figures were judged with the earlier limit of 62,000 cells, under
which `size` passed; its sign-off was not run again under the new limit.

Changes in release 1.3 since release 1.2:

- Measurement after a divider hold: the CORDIC takes a channel's words as valid only once the phasemeters hold this
  epoch's dump, after the third `mclk_d2` rising edge from the boundary (`dump_ready` in `cmcu_clkrst`, which replaces
  the boundary-only `dump_missed`). A hold early in an epoch passed the previous epoch's words as valid.
- Kalman engine: the update in the epoch after a seed or a jump is a re-acquisition, which does not reinflate again
  when its test fails, and a jump also clears the drift. A channel always leaves the jump state, and a standard more
  than about 4,100 LSB per epoch off is acquired (Kalman engine, Re-acquisition).
- AHB slave: a transfer at the first or second `hclk` edge after `hresetn` rises is held with wait states and taken
  when the slave leaves reset; it completed with OKAY and was dropped.
- Forwarded clocks at `mrst_n`: the divider registers have no asynchronous reset and see the reset through an `mclk`
  synchronizer, so `adc_clk` and `dds_clk` finish their phase and rest high, and `dds_ftw` takes its reset word only
  while `dds_clk` rests (`rst_ftw_n`); the assertion put a runt edge on both clocks while `dds_ftw` changed.
- Status snapshot: STATUS.KRAM_READY, DDS_VALID and the snapshot registers read 0 in every read with MCLK_IN_RESET
  set, and IRQ_STATUS takes a snapshot's bits at the edge that makes it visible (one edge later before).
- ECO stage: setup repair works on every endpoint inside its 0.05 ns margin (it took the worst 20%), and the net into
  a data pin still inside the margin with an edge slower than 0.3 ns gets a buffer beside its driver (bf0dca7). In r18
  this took `mclk` setup from +0.021 to +0.129 ns on the flow's extraction (sign-off +0.105 ns).
- Scan flush: the chains are filled by shifting before the checked stream, since some registers of release 1.3 have no
  reset (d0327c8).
- Sign-off size bar: the locked limits plan 31,000 cells again (above).

### Earlier releases

Release 1.2 (commit 4fae6e5, RTL of 4a9a8c4) was built by run r17, one `make signoff` of b587524 from a clean clone,
and signed off by run r17s, a second `make signoff` on r17's build after a stale pending row was removed: SIGNOFF PASS,
28 passed, worst setup +0.128 ns and hold +0.034 ns, with the earlier size limit of 62,000 cells (run record r17); the
release bars passed too. Run r16 (f0c8f58) missed setup by 0.016 ns at one endpoint, and run r15 (aa5d8d7) the `mclk`
skew (0.721 ns). Release 1.1 (commit a011405, run r14) ended SIGNOFF PASS with the clock report failing on the SRAM
clock lead of the history SRAMs; release 1.0 (commit 9d528c9, run r07) ended SIGNOFF OPEN. All stay buildable from
their commits.

Changes in release 1.2 since release 1.1 (back end only; the RTL is that of release 1.1):

- ECO stage: setup repair (sizing, 0.05 ns margin) joins every pass that routes for another repair, and runs on its
  own when the worst setup slack at the slow corner is below that margin (b587524; it ran only below 0 ns, which left
  r16's one miss).
- CI: the sign-off bench and the flow run as two lanes side by side (a3acdaf).
- Clock tree: each SRAM and its pin-edge registers form a branch of their own. A root buffer beside the macro drives
  the SRAM clock pins and a branch buffer, which drives leaf buffers of at most 8 pin-edge registers each. Since the
  `mclk` skew counts the SRAM clock pins, each branch is placed against the latest other `mclk` register on the
  estimate: its SRAM pins 0.45 ns before it, the root hung on the tree net that brings the registers nearest their
  target without passing it and padded at its input up to it (f0c8f58; r15 hung the roots at the mean arrival). The
  clock tree stage predicts each routed lead from its estimate and an offset measured at global routing in trial
  r15t, and trims it with one buffer in front of the SRAM or of the branch when the prediction falls outside 0.25 to
  0.37 ns (specification, Clock tree).
- Clock tree: register clock pins over 95 ps on the legal tree's estimate get a buffer of their own at the clock
  tree stage, instead of after routing.
- Hold: the repairs of the clock tree stage and of global routing keep 0.10 ns of hold margin (0.03 ns before),
  from the hold shift measured between those stages and the routed database of r13 and r14.
- Global routing: a net that antenna diodes take over the fanout limit of 8 is split, the half of its gates and
  diodes farther from the driver behind a buffer, and antenna repair runs again.
- Spare cells: 147 clusters of 11 cells (two inverters, two NAND2, two NOR2, a 2-input multiplexer, two buffers, two
  tie-low cells) on a 150.4 um grid over the core, placed after global placement, dont_touch; `make spare-report`
  lists them by type and region (specification, Spare cells; integration guide, Spare cells).

Changes in release 1.1 since release 1.0:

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
  specification section Wire parasitics). It now errs pessimistic: r14 read -0.23 ns at global routing and +0.13 ns
  on the routed extraction (`mclk`, slow corner).
- Repair: a 1,400 um wire limit with 30% slew and capacitance margins; after the last legalization of placement and of
  the clock tree stage, setup is repaired by sizing alone, and global routing and the ECO stage size only (run records
  r09 and r10).
- Clock tree: every clock driver keeps within the fanout limit of 8 (seven drivers of 16 and 32 loads split into 16
  added buffers in r12 and r13).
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

Run r18's final database (release 1.3) and its sign-off (`make signoff` at d0327c8) unless named otherwise (run
record r18). Sign-off figures are sign-off's own, with its extraction. Release 1.2's figures (runs r17 and r17s) are
in commit 2345cbd's README, r16's (f0c8f58) in commit a02354c's, r15's (aa5d8d7) in commit f4b28a0's, release 1.1's
(r14) in commit 8e12f24's.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| standard cells (sign-off `size`) | 31,000 planned; at most 46,500 after synthesis, buffers and ties aside | **missed**: 66,717 after synthesis (66,727 with ties); 84,162 in the final database, of which 1,617 are spare cells; listed in signoff/pending | r18 sign-off `size`; r18 clock report |
| die and utilization | 3,780,000 to 3,786,400 um2, aspect 2.0, 52% | 2,751.84 x 1,375.92 um, 52.1% (cells 1,324,735 um2 with 13,869 um2 of spares, macros 581,795 um2) | r18 clock report |
| setup and hold, both modes | 0 at every corner | met (sign-off `slack`, 42 of 42 items): worst setup +0.105 ns (functional, slow), worst hold +0.035 ns (shift, fast); project slack table on the flow's extraction: setup `mclk` +0.129 ns (slow), hold `mclk` +0.064 ns (fast, functional) and +0.041 ns (fast, shift) | r18 sign-off `slack`; r18 slack table |
| `hrdata` output budget | 0 | met | r18 sign-off `slack` |
| recovery and removal | 0 | met in both modes at every corner (recovery +0.850 ns, removal +1.728 ns at the slow corner) | r18 sign-off `slack` |
| insertion delay from the `mclk` pin | 2.7 ns to `mclk`, 3.0 ns to divided sinks | max 2.18 `mclk`, 1.88 `mclk_d2`, 2.05 `mclk_d4` (slow); 0.91, 0.78, 0.91 (fast) | r18 clock report |
| skew within a domain, and on crossings | 0.6 ns | `mclk` 0.481 (slow), 0.224 (fast); the other domains 0.074 to 0.342; crossings at most 0.290 (slow) | r18 clock report |
| SRAM clock lead over its pin-edge registers | 0.1 to 0.4 ns at both corners | met for all six SRAMs: 0.265 to 0.329 ns (slow), 0.103 to 0.137 ns (fast) | r18 clock report |
| clock pins (sign-off `clocks`): slew, port skew in shift | 150 ps at typical; 1.2 ns | met (22 of 22 items); the clock tree stage buffered the register clock pins over its slew target, and none is over 150 ps at the slow corner after routing; the divider registers held apart as an offset | r18 sign-off `clocks` |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits | none over (sign-off `electrical`, 19 of 19 items) | r18 sign-off `electrical` |
| parasitics complete, LVS, routing | every loaded net; clean | every net annotated at every corner (81,500 loaded nets); LVS 12 of 12 items; routing 6 of 6 items | r18 sign-off `parasitics`, `lvs`, `routing` |
| static IR drop | 3% per rail | 0.09% (1.1 mV on `VDD`), 0.06% (0.76 mV on `VSS`) | r18 sign-off `ir` |
| power of the sustained workload, typical corner | none given | 61.4 mW on the bench run `workload` (r17 61.4 mW) | r18 sign-off `power` |
| gate-level simulation | every run | 20 of 20 items on r18's netlists | r18 sign-off `gatesim` |
| DRC (kit deck) | clean | clean: 3 of 3 items pass (2,655 s; density not checked; the SRAMs are black boxes) | r18 sign-off `drc` |
| bench runs | 12 at most, under 40 s | 10 runs, 7.4 s of simulation; 14 of 14 items pass | r18 sign-off `bench` |
| RTL coverage | 90% of lines and branches | 98.4% of lines (1,649 of 1,675), 97.7% of branches (682 of 698) | sign-off `coverage` at 4db7037; r18 `coverage` passes |
| mutants caught | 85% of 30, 70% of 20 in control | 29 of 30 (96.7%), 19 of 20 in control (95%); survivors 20 (a clock gate's test enable) and 112 (the Kalman window select), argued equivalent in doc/verification.rst | sign-off `mutants` at 4db7037; r18 `mutants` passes |
| control outputs known after reset (four-state run) | none unknown | 6,157 samples, none unknown | r18 `make fourstate` |
| scan chains flushed | every chain | 8 chains (1,015 to 1,475 flops), 0 of 1,564 bits wrong in each | r18 scan flush of the routed netlist |
| spare cells | every region of logic within reach | 147 clusters, 1,617 cells; every standard cell within 151 um of a cluster; none used, every input tied | r18 `make spare-report` |
| hand-off views | every view | `make views` on the r18 build: Liberty at slow, typical and fast, LEF abstract, netlists with and without supplies, SPEF at three corners, SDC of both modes, GDS | r18 |
| timing models against the routed database | 20 ps | 122 checks a corner pass at slow, typical and fast; self-test rejects a moved arc | r18 `make check-views` |

## Tools

The sign-off command `signoff` (installed on the machine) is the project's sign-off; only its SIGNOFF PASS counts.
The flow also needs Yosys with `read_slang`, OpenROAD, OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout and Python 3, with the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2` and the OpenROAD flow platform files in `$FLOW_HOME/platforms/ihp-sg13g2`, both read at run time.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command, in two lanes side by side: sign-off `lock`, `design`, `bench`, `coverage` and `mutants` (on `BENCH_CPUS`, cores 4 to 7 from `.ci/run` on a machine of 8 cores or more), and on `CPUS` the flow through placement, the early sign-off run on the placed database, the floorplan and scan check and its self-test, the SRAM read data reach check and its self-test, the scan flush of the placed netlist and its self-test; ends with `N passed, N failed` |
| `make place` | synthesis, floorplan, scan flop replacement, power grid, global placement, scan stitching, repair, detailed placement |
| `make gds` | continues from placement: clock trees and post-tree repair, global routing with antenna repair, detailed routing, the ECO stage, fill, extraction at both corners, the final database, netlist and SPEF, and the GDS |
| `make eco` | the post-route ECO stage on the routed database: a functional pass (slew, capacitance, fanout, setup at slow below 0.05 ns or with any other repair, on every endpoint inside that margin, with a buffer beside the driver of a slow data pin still inside it, hold at either corner, register clock pins over the clock slew limit), a shift-mode hold pass and a second functional pass, each legalizing the changed cells, routing again (clock nets whose wires hold a segment reduced to a point routed again whole), extracting, and mending nets that the extraction finds open, or handing its input on when it has nothing to repair; part of `make gds` |
| `make macro-reach` | holds the placed database to the SRAM read data limits (pin to capture register 100 um, Kalman capture register to MAC register 1,200 um); `make macro-reach-selftest` shows it fail with one register moved away |
| `make unit-picture` | the picture of the units in their own colours with the macros named, from the placed database or `PICTURE_DB` |
| `make views` | the hand-off views under `build/cmcu/views/`: Liberty timing models at the slow, typical and fast corners with the forwarded clocks, LEF abstract, netlists with and without supply and fill cells, SPEF at each corner, the SDC of both modes with every name resolved, and the GDS |
| `make check-views` | compares a sample of every port group's arcs of each timing model with the database at its corner, read and in use in OpenSTA |
| `make check-views-selftest` | shows the view check failing on a copy of the slow model with one setup arc moved by 0.2 ns |
| `make slack-table` | worst setup and hold slack, endpoint count and worst endpoint for each pair of clocks and port group, in both modes at every extracted corner, and the crossing skew, in `reports/slack_table.txt` |
| `make slack-table-selftest` | shows the slack table failing when a false path cuts the `mclk_d2` to `mclk` paths |
| `make power-report` | power at the typical corner with a stated input activity, in `reports/power_typ.txt` |
| `make spare-report` | lists the spare cells of the final database (or `SPARE_DB`) by type and by region in `reports/spare_report.txt`, and fails if it finds no spares, a spare with a connected output or an input that is not tied. `make spare-report-selftest` shows it failing on the power grid database, which has no spares, and on a spare whose output drives its own input |
| `make signoff` | rebuilds to GDS, then runs `signoff run signoff/cmcu.toml` in full and the project's own checks (scan flush of the routed netlist, four-state reset run, clock report with routed parasitics, view check, slack table, spare cell report and their self-tests); ends with `N passed, N failed` |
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

`signoff/pending` holds one row, the size miss (`cmcu:size:cells`). Figures are run r18's (release 1.3) unless named.

- Size: the synthesized netlist has 66,717 cells against sign-off's bar of 46,500 (1.5 times the 31,000 planned), so
  the block misses its planned size and is not signed off in full (signoff/pending). The final database of r18 holds
  84,162 standard cells, 82,545 without the spare cells, about 2.7 times the plan. The specification's Size section
  gives the count per unit.
- r18 is not one clean `make signoff` of one commit: its stages to detailed routing are c450f89's, its ECO stage
  onwards bf0dca7's and its sign-off d0327c8's (no stage input changed between c450f89 and d0327c8 before the ECO
  stage). Release 1.2's SIGNOFF PASS (r17s) was likewise a second `make signoff` on r17's build.
- Setup at the slow corner in the functional mode has 0.105 ns at sign-off, and the flow's extraction reads 0.024 ns
  more optimistic than sign-off's on that path (`u_kalman.instr_q[46]`, +0.129 ns; 0.035 ns on r16's path in
  `u_nco`); the ECO stage's setup margin of 0.05 ns covers the difference with little to spare. The flow's extraction
  scales R and C by 1.11 at the slow corner, sign-off C by 1.12.
- The ECO stage's setup repair works on the pass's own estimates for the nets that the same pass's fanout buffers
  change, and these can show endpoints failing that the extraction passes (the phasemeter comb, -0.28 to -0.71 ns
  against +0.72 ns in r18). Since bf0dca7 it works on every endpoint inside its margin, so such endpoints no longer
  crowd out the real ones, but it still spends moves on them.
- The SRAM clock lead of `u_kram_a` at the fast corner is 0.103 ns against the window's 0.1 ns (r17 0.102 ns).
- Detailed routing's own antenna rounds take a few nets over the fanout limit of 8 (10 fanout pins in r18), which
  only the ECO stage repairs, with a whole-block incremental route (45 minutes for pass 1 of r18), and that route's
  own antenna round took one more net over, which pass 3 repaired with one buffer in 31 minutes. Global routing's
  split of such nets sees only the diodes of its own antenna repair.
- The router writes, in every ECO route's first round, some segments of trunk clock nets (rule `clock_trunk`) as a
  single point (96 and 81 nets in the two routed passes of r18); the ECO stage finds them and routes those nets again
  whole, after which none was left and no net was open. The cause inside the router is not traced.
- The fitted wire estimate reads setup about 0.3 ns pessimistic and hold about 0.1 ns optimistic at global routing.
  The correlation was repeated on r15's routed database (runs/r15-rc-correlation.txt; specification, Wire
  parasitics): the capacitance fits within 8%, the estimate's resistance is about a quarter high, and the values
  have not been refitted.
- The ECO stage's record of its last functional pass (`reports/10_eco.txt`) is overwritten by the stage's combined
  report of the same name.
- The divider registers' port skew in the shift mode is listed in the sign-off configuration as an offset with its
  reason (specification, clock tree section).
- The Kalman filter's tuning (Kalman engine specification, Gaps and Re-acquisition): a gap that starts in the epoch
  after seeding or after a jump is not carried, so an `adc_valid` dropout there raises a jump flag 2 to 5 epochs after
  the measurements return, which review finding R9 rules out; and the `gaps` run watches only five epochs after the
  measurements return.
- Release 1.3's RTL mends leave these weaknesses, found in their reading and tests:
  - `u_ahb.release_seen_q` samples the release of `hresetn` in one flop without a synchronizer, so that a transfer at
    the first edge after the release is held. It acts only together with a transfer taken at that edge, which a master
    released synchronously to `hclk` (as AHB-Lite requires) starts a cycle after the release. An asynchronous release
    within that edge's setup window can leave the flop metastable, or lose such a transfer as before. Sign-off lists
    the crossing as scheme `other`, not verified.
  - The retimed hold register of `cmcu_clkrst` samples the output of the hold synchronizer, which `mrst_n` clears
    asynchronously, and feeds the dividers; it has one `mclk` period to resolve.
  - `rst_ftw_n` is launched on `mclk` and clears the `dds_ftw` registers on `mclk_d4`, a recovery and removal path
    between the two clocks. If `mrst_n` asserts at a rising edge of `dds_clk`, `dds_ftw` can load a mix of two ramp
    words, which no `dds_clk` edge captures before the reset word replaces it. A reset shorter than the 8-cycle
    minimum can leave `dds_ftw` at the steered word. The forwarded clocks and `dds_ftw` reach their reset state only
    while `mclk` runs.
  - A `mclk_d2` hold early in an epoch now costs four invalid epochs instead of three, since the held epoch's boundary
    dump is discarded with the words.
  - No bench run stops `mclk` during `mrst_n`, holds `mclk_d4` early in an epoch, or starts a window read or a COMMIT
    write while MCLK_IN_RESET is 1 (those ERROR responses are not covered). The STATUS and IRQ_STATUS tests read every
    second `hclk` cycle, and their sweeps are laid out so that both cycles occur.
- The documents still state a few figures that were read as doubtful and left alone: the interface's Ports section
  gives widths for `CHANNELS` = 4 where the block has 3, and the specification's epoch table gives 320 cycles a
  channel for the Kalman engine (the bench limit; the Timing table gives at most 150), a parameter copy to count 45
  (about 41) and a finish by count 1,800. The NCO's mixer rounding, apart from the CIC, puts up to about 75 LSB of
  error on `i_word` when the NCO word has a short repeat (1/16, 1/6), in one quick model run; it is not in the
  specification.
- The Kalman unit does not fit the band wholly: 124 of the 447 MAC registers settle south of `u_kram_b`, towards the
  phasemeters, and a placement region for the band made the placer diverge (run record r08 trials).
- Two mutants survive: one holds a clock gate open in functional mode, which changes no output, and the bench may not
  look inside the block (sign-off's design check refuses it), so the gated clocks are not checked to stop; the Kalman
  window select mutant is argued equivalent at the outputs (doc/verification.rst, Limits), in writing, not by proof.
- CI (`make ci`) runs the sign-off bench beside the flow. `.ci/run` of 3fb6910 in a clean clone, alone on the machine
  (bench on cores 4 to 7, flow on 0 to 3), took 915 s, 10 passed, 0 failed, against the 20-minute aim; of d0327c8 on
  three cores beside r18, 1,252 s. A slower machine would come near the aim.
- The SRAMs have no production test from the chip's pins: their BIST ports are tied off, the scan chains hold flops
  only, and the memory windows only read.
- Chain 7 holds every `hclk` flop (1,475) and is about 45% longer than the `mclk` chains (1,015 each), since each
  chain keeps to one tester clock.
- The four-state reset check (`make fourstate`, with `make fourstate-selftest` showing it fail without resets) runs
  in `make signoff`, not in CI, since it takes three minutes.

The block is flat, so no flat-timing script across a hierarchy is needed.
