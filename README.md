# CMCU

The clock monitoring and control unit of a navigation satellite's payload timing ASIC, in IHP SG13G2 at 122.76 MHz.
Each of its channels measures one atomic standard's beat note against the master clock, a Kalman filter tracks its
phase, frequency and drift, and an ensemble of the channels steers a DDS tuning word. An AHB-Lite slave holds the
configuration and status, and a 64-bit baseband bus passes through in two register stages. The block is flat
(`cmcu`), with `CHANNELS` = 3 and six SRAM macros (one history SRAM per channel and three more), four clocks (`mclk`, `mclk_d2`, `mclk_d4`, `hclk`) and two
modes (`func`, `shift`).

![Routed CMCU](runs/figures/cmcu_routed_r17.png)

Routed layout of release 1.2 (run r17, the `make signoff` of b587524 whose final database r17s signed off): history
SRAMs along the south edge, the Kalman RAMs at the north centre facing each other across the Kalman band, the
steering log north-east. The unit picture (runs/figures/cmcu_units_r17.png) draws each unit in its own colour with the
macros named. Run r16's pictures are runs/figures/cmcu_routed_r16.png and runs/figures/cmcu_units_r16.png, r15's and
release 1.1's (run r14) carry their run names in the same folder.

![CMCU units](runs/figures/cmcu_units_r17.png)

## State: release 1.3 RTL (this commit), layout run r18 not finished; the block misses its planned size

**Release 1.3 mends six defects of release 1.2's RTL** (changes below), each with a bench test that fails on the RTL
of 4a9a8c4 and passes now (doc/verification.rst). **Its layout is not finished, so release 1.3 is not signed off.**
Run r18, `make signoff` from a clean clone of c450f89 with an empty `build/`, built the stages to detailed routing;
its ECO stage left setup at +0.021 ns, inside the stage's own margin of 0.05 ns, so it was stopped, the ECO stage was
mended (bf0dca7), and `make signoff` goes on in r18's clone at bf0dca7 from the ECO stage. Every figure of the
layout below is release 1.2's (run r17). The bench, coverage and mutant figures are sign-off's on this RTL.

**The block misses its planned size.** The locked limits plan the block at 31,000 cells, and sign-off's `size` check
allows 1.5 times that, 46,500 cells, in the synthesized netlist; release 1.2's netlist has 66,669 (buffers and ties
aside, 66,679 in all), release 1.3's 66,717 (66,727 in all). The miss is listed in signoff/pending (row
`cmcu:size:cells`), so sign-off reads SIGNOFF OPEN and not SIGNOFF PASS, and **neither release is signed off in full**.
For release 1.2 this was read by `signoff run --only lock,size` on the synthesis of its RTL; the full sign-off was not
run again under the new limit. Meeting the bar needs a smaller architecture (specification, Size). Release 1.2's figures
below were judged with the earlier limit of 62,000 cells, under which `size` passed.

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
  a data pin still inside the margin with an edge slower than 0.3 ns gets a buffer beside its driver (bf0dca7).
- Sign-off size bar: the locked limits plan 31,000 cells again (above).

### Release 1.2

**Release 1.2 is commit 4fae6e5, built by run r17 and signed off by run r17s** (run record r17). r17 is one `make
signoff` of b587524 from a clean clone with an empty `build/` (12 back-end threads, an empty `HOME`), started at 20:42
UTC on 26 December, which built the GDS in 2 h 47 min (1 h 23 min to detailed routing, 1 h 19 min of ECO stage) and
whose sign-off met every timing item but failed on signoff/pending: the row of r16's setup miss had nothing left
failing under it. It was stopped in its sign-off step, the row was removed (4fae6e5, which changes no input of a build
stage), and `make signoff` was run again at 4fae6e5 on r17's build (r17s, 00:04 UTC on 27 December): it rebuilt no
stage and ended SIGNOFF PASS (28 passed) and "10 passed, 0 failed". **Sign-off reads SIGNOFF PASS on r17's final
database, and every one of the project's own checks passes, but no single clean `make signoff` of 4fae6e5 from an
empty `build/` has been run**; r17's stages up to detailed routing equal r16's byte for byte, so such a run is
expected to repeat r17, and it is the one step left before release 1.2 counts as signed off from one clean run. Later
commits change only documents and run records.

Sign-off of r17's final database (r17s, `signoff run signoff/cmcu.toml -j 6 --record`): SIGNOFF PASS, 28 passed (not
applicable: lock, frozen, rebuilt, levels, faults, record); worst setup +0.128 ns, worst hold +0.034 ns, power 61.4
mW, IR drop 0.10% on `VDD` and 0.07% on `VSS`, `drc` 3 of 3 items (6,018 s). The release bars (`signoff run
--release`, on cores 12 to 14 beside r17s, at 4fae6e5) ended SIGNOFF PASS as well: 29 passed, `goals` and `record`
included; not applicable: lock, frozen, rebuilt, levels, faults. The setup miss of r16 (-0.016 ns,
`u_nco.address_q[3]` to `u_nco.magnitude_q[5]`) is gone: the ECO stage now adds setup repair to every pass that routes
for another repair and runs it on its own below its 0.05 ns margin (b587524), and r17's first pass upsized one cell on
that path. The clock report passes as in r16 (`mclk` skew 0.548 ns slow, every SRAM clock lead inside 0.1 to 0.4 ns at
both corners). The hand-off views (`make views`, `make check-views`, `make slack-table`) come from r17's build.

Run r16 (commit f0c8f58) ended SIGNOFF FAIL on that one setup endpoint, with every project check passing; run r17 is
its rebuild with the ECO change and nothing else.

Run r15 (commit aa5d8d7), the first build of release 1.2, ended SIGNOFF PASS with the clock report failing on the
`mclk` skew (0.721 ns), because the clock tree stage hung the SRAM branches at the mean register arrival and its
coarse choice of tree net left the earliest SRAM clock pin 0.72 ns before the latest register; f0c8f58 places each
branch against the latest register instead (run record r16). Release 1.1 (commit a011405, run r14) ended SIGNOFF PASS
with the clock report failing on the SRAM clock lead of the history SRAMs; release 1.0 (commit 9d528c9, run r07)
ended SIGNOFF OPEN. All stay buildable from their commits.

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

Run r17's final database (release 1.2, RTL of 4a9a8c4) and the sign-off of it by run r17s (commit 4fae6e5) unless
named otherwise (run record r17); release 1.3's layout has no figures yet. Sign-off figures are sign-off's own, with its
extraction. The bench, coverage and mutant rows are sign-off's on release 1.3's RTL and bench (commit 4db7037). Run r16's figures (f0c8f58) are in commit
a02354c's README, r15's (aa5d8d7) in commit f4b28a0's, release 1.1's (r14) in commit 8e12f24's.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| standard cells (sign-off `size`) | 31,000 planned; at most 46,500 after synthesis, buffers and ties aside | **missed**: 66,669 after synthesis (66,679 with ties); 84,030 in the final database, of which 1,617 are spare cells; listed in signoff/pending | `signoff run --only lock,size` at this commit; r17 clock report |
| die and utilization | 3,780,000 to 3,786,400 um2, aspect 2.0, 52% | 2,751.84 x 1,375.92 um, 52.0% (cells 1,321,346 um2 with 13,869 um2 of spares, macros 581,795 um2) | r17 clock report |
| setup and hold, both modes | 0 at every corner | met (sign-off `slack`, 42 of 42 items): worst setup +0.128 ns (functional, slow), worst hold +0.034 ns (shift, fast); project slack table on the flow's extraction: setup `mclk` +0.133 ns (slow), hold `mclk` +0.099 ns (fast, functional) and +0.033 ns (fast, shift) | r17s sign-off `slack`; r17 slack table |
| `hrdata` output budget | 0 | met | r17s sign-off `slack` |
| recovery and removal | 0 | met in both modes at every corner | r17s sign-off `slack` |
| insertion delay from the `mclk` pin | 2.7 ns to `mclk`, 3.0 ns to divided sinks | max 2.21 `mclk`, 1.94 `mclk_d2`, 2.06 `mclk_d4` (slow); 0.94, 0.81, 0.89 (fast) | r17 clock report |
| skew within a domain, and on crossings | 0.6 ns | `mclk` 0.548 (slow), 0.249 (fast); the other domains 0.150 to 0.237; crossings at most 0.303 (slow) | r17 clock report |
| SRAM clock lead over its pin-edge registers | 0.1 to 0.4 ns at both corners | met for all six SRAMs: 0.262 to 0.330 ns (slow), 0.102 to 0.135 ns (fast) | r17 clock report |
| clock pins (sign-off `clocks`): slew, port skew in shift | 150 ps at typical; 1.2 ns | met (22 of 22 items); 22 register clock pins buffered for slew at the clock tree stage, none over 150 ps at the slow corner after routing; the divider registers held apart as an offset | r17s sign-off `clocks` |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits | none over (sign-off `electrical`, 19 of 19 items) | r17s sign-off `electrical` |
| parasitics complete, LVS, routing | every loaded net; clean | every net annotated at every corner; LVS 12 of 12 items; routing 6 of 6 items | r17s sign-off `parasitics`, `lvs`, `routing` |
| static IR drop | 3% per rail | 0.10% (1.25 mV on `VDD`), 0.07% (0.89 mV on `VSS`) | r17s sign-off `ir` |
| power of the sustained workload, typical corner | none given | 61.4 mW on the bench run `workload` (r16 61.4 mW) | r17s sign-off `power` |
| gate-level simulation | every run | 20 of 20 items on r17's netlists | r17s sign-off `gatesim` |
| DRC (kit deck) | clean | clean: 3 of 3 items pass (6,018 s; density not checked; the SRAMs are black boxes) | r17s sign-off `drc` |
| bench runs | 12 at most, under 40 s | 10 runs, 7.4 s of simulation; 14 of 14 items pass | sign-off `bench` at 4db7037 |
| RTL coverage | 90% of lines and branches | 98.4% of lines (1,649 of 1,675), 97.7% of branches (682 of 698) | sign-off `coverage` at 4db7037 |
| mutants caught | 85% of 30, 70% of 20 in control | 29 of 30 (96.7%), 19 of 20 in control (95%); survivors 20 (a clock gate's test enable) and 112 (the Kalman window select), argued equivalent in doc/verification.rst | sign-off `mutants` at 4db7037 |
| control outputs known after reset (four-state run) | none unknown | 6,157 samples, none unknown | r17s `make fourstate` |
| scan chains flushed | every chain | 8 chains (1,013 to 1,458 flops), 0 of 1,547 bits wrong in each | r17s scan flush of the routed netlist |
| spare cells | every region of logic within reach | 147 clusters, 1,617 cells; every standard cell within 151 um of a cluster; none used, every input tied | r17s `make spare-report` |
| hand-off views | every view | `make views` on the r17 build: Liberty at slow, typical and fast, LEF abstract, netlists with and without supplies, SPEF at three corners, SDC of both modes, GDS | r17 |
| timing models against the routed database | 20 ps | 122 checks a corner pass at slow, typical and fast; self-test rejects a moved arc | r17s `make check-views` |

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
| `make eco` | the post-route ECO stage on the routed database: a functional pass (slew, capacitance, fanout, setup at slow below 0.05 ns or with any other repair, hold at either corner, register clock pins over the clock slew limit), a shift-mode hold pass and a second functional pass, each legalizing the changed cells, routing again (clock nets whose wires hold a segment reduced to a point routed again whole), extracting, and mending nets that the extraction finds open, or handing its input on when it has nothing to repair; part of `make gds` |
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

`signoff/pending` holds one row, the size miss (`cmcu:size:cells`). Figures are run r17's (release 1.2) unless named.

- Release 1.2's SIGNOFF PASS (run r17s) is a second `make signoff` on r17's build at 4fae6e5, after r17's own
  sign-off failed on a stale pending row; the build stages were not rerun (their inputs were unchanged by content).
  One clean `make signoff` of 4fae6e5 from an empty `build/` has not been run. r17's stage reports up to detailed
  routing equal r16's byte for byte, so it is expected to repeat r17, but that is not shown.
- Setup at the slow corner in the functional mode has 0.128 ns at sign-off (r17s), and the flow's extraction reads
  about 0.035 ns more optimistic than sign-off's on the path that r16 missed (`u_nco.address_q[3]` to
  `u_nco.magnitude_q[5]`, read +0.019 ns against -0.016 ns); the ECO stage's setup margin of 0.05 ns covers that
  difference with little to spare. The flow's extraction scales R and C by 1.11 at the slow corner, sign-off C by 1.12.
- The SRAM clock lead of `u_kram_a` at the fast corner is 0.102 ns against the window's 0.1 ns (r15: 0.103 ns); its
  slow-corner lead of 0.262 ns sits at the low end of the 0.25 to 0.37 ns band that the clock tree stage aims for, and
  the stage's prediction for it was 0.300 ns.
- Two SRAM branches (`u_hist[0]`, `u_hist[2]`) found no tree net early enough within reach and came out 0.065 and
  0.097 ns after their target on the tree stage's estimate; the skew still met its limit (0.548 ns), but the stage
  neither widens its search nor adds a tree buffer for such a branch.
- Detailed routing's own antenna rounds take a few nets over the fanout limit of 8 (four in r16 and r17), which only
  the ECO stage repairs, with a whole-block incremental route (41 minutes for pass 1 of r16, which also repaired a
  hold miss of -0.001 ns), and that route's own antenna round took one more net over, which pass 3 repaired with one
  buffer in 34 minutes. Global routing's split of such nets sees only the diodes of its own antenna repair.
- The router writes, in every ECO route's first round, some segments of trunk clock nets (rule `clock_trunk`) as a
  single point (97 and 70 nets in the two routed passes of r16 and of r17); the ECO stage finds them and routes those
  nets again whole, after which none was left and no net was open. The cause inside the router is not traced.
- Each ECO pass that repairs takes 34 to 41 minutes on 12 threads (r16, r17), mostly in whole-block incremental
  routes, even for a one-buffer change.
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
- The Kalman unit does not fit the band wholly: 124 of the 447 MAC registers settle south of `u_kram_b`, towards the
  phasemeters, and a placement region for the band made the placer diverge (run record r08 trials).
- Size: the synthesized netlist has 66,669 cells against sign-off's bar of 46,500 (1.5 times the 31,000 planned), so
  the block misses its planned size and is not signed off in full (signoff/pending). The final database of r17 holds
  84,030 standard cells, 82,413 without the spare cells, about 2.7 times the plan. The specification's Size section
  gives the count per unit.
- Four mutants survive at 4a9a8c4: two hold a clock gate open in functional mode, which changes no output, and the
  bench may not look inside the block (sign-off's design check refuses it), so the gated clocks are not checked to
  stop; the Kalman window select and the ensemble's seeded record mutants are argued equivalent at the outputs
  (doc/verification.rst, Limits), in writing, not by proof.
- CI (`make ci`) runs the sign-off bench beside the flow. `.ci/run` of 4fae6e5 in a clean clone, alone on the
  machine (bench on cores 4 to 7, flow on 0 to 3), took 1,151 s (19 min 11 s), 10 passed, 0 failed, against the
  20-minute aim with 49 s to spare; the serial CI took 26 to 28 minutes. A slower machine would miss the aim.
- The SRAMs have no production test from the chip's pins: their BIST ports are tied off, the scan chains hold flops
  only, and the memory windows only read.
- Chain 7 holds every `hclk` flop (1,458 in r17) and is about 44% longer than the `mclk` chains (1,013 to 1,014 each),
  since each chain keeps to one tester clock.
- The four-state reset check (`make fourstate`, with `make fourstate-selftest` showing it fail without resets) runs
  in `make signoff`, not in CI, since it takes three minutes.

The block is flat, so no flat-timing script across a hierarchy is needed.
