# CMCU

The clock monitoring and control unit of a navigation satellite's payload timing ASIC, in IHP SG13G2 at 122.76 MHz.
Each of its channels measures one atomic standard's beat note against the master clock, a Kalman filter tracks its
phase, frequency and drift, and an ensemble of the channels steers a DDS tuning word. An AHB-Lite slave holds the
configuration and status, and a 64-bit baseband bus passes through in two register stages. The block is flat
(`cmcu`), with `CHANNELS` = 3 and six SRAM macros (one history SRAM per channel and three more), four clocks (`mclk`, `mclk_d2`, `mclk_d4`, `hclk`) and two
modes (`func`, `shift`).

![Routed CMCU](runs/figures/cmcu_routed.png)

Routed layout from run r06 (netlist and placement of commit f2799c5): history SRAMs along the south edge, the Kalman
RAMs at the north centre facing each other across the datapath, the steering log north-east. The placed picture of
run r05 is runs/figures/cmcu_placed.png.

The design is not signed off. Run r06 took it to GDS with no routing violation, and sign-off passes DRC (862 rules), LVS, routing,
antennas, the power grid, static IR drop, equivalence, gate-level simulation, crossings and the bench there, but setup
timing misses at the slow corner by up to 2.0 ns, the clock report misses on the divided-clock skews, and slew and
capacitance limits are broken on 148 pins (see Open items).

The RTL is frozen at commit a3d74fd: later changes need a reason from a report, a review or a failing test. At the
routed utilization of r06 (standard cells and macros 1,893,969 um2), 52% gives a core of 2,706.72 x 1,353.24 um
(358 rows) in a die of 2,751.84 x 1,375.92 um, twice as wide as high.

## Targets and results

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| routed standard cells | about 31,000 | 82,733 (66,705 after synthesis) | r06 |
| channel update (`update_cycles`) | 320 cycles at most | 119 | sign-off `bench` at 1f73534 |
| setup WNS, functional mode (routed, sign-off) | 0 at every corner | -2.02 ns slow (908 endpoints), +1.82 ns typical, +2.50 ns fast | r06 |
| hold WNS, functional mode (routed, sign-off) | 0 at every corner | +0.186 ns slow, +0.050 ns typical, -0.012 ns fast (one scan input path, removed since) | r06 |
| setup WNS, slow corner, placed with ideal clocks | 0, and -0.41 ns on `mclk` for the trial netlist | `mclk` +0.002, `mclk_d2` +0.032, `mclk_d4` +0.049, `hclk` +0.590 ns | r05 |
| insertion delay from the `mclk` pin | 2.7 ns to `mclk` sinks, 3.0 ns to divided sinks | max 2.84 ns `mclk`, 2.57 ns `mclk_d2`, 3.03 ns `mclk_d4` (slow) | r06, clock report |
| skew within a domain, and on crossings | 0.6 ns | `mclk` 0.93, `mclk_d2` 0.20, `mclk_d4` 0.68, `hclk` 0.15 ns; crossings up to 0.88 ns (slow) | r06, clock report |
| SRAM clock lead over its pin-edge registers | 0.1 to 0.4 ns | 0.20 to 0.39 ns slow, 0.09 to 0.15 ns fast | r06, clock report |
| static IR drop | 3% per rail | 0.32% (3.79 mV) | r06 |
| routing violations, antennas, DRC, LVS | none | 0, 0, DRC and LVS pass | r06 |
| utilization at RTL freeze | 52% | 71.7% (planning core 2,300 x 1,150 um); outline for 52% given above | r06 |
| bench runs | 12 at most, under 40 s | 9, 6.1 s | sign-off `bench` at 1f73534 |
| mutants caught | 85% of 30, 70% of 20 in control | 90%, 90% | sign-off `mutants` at 1f73534 |
| control outputs known after reset (four-state Icarus run) | none unknown | none unknown in 6,157 samples over three epochs | `make fourstate` on the RTL of a3d74fd |
| RTL coverage | 90% of lines and branches | 97.9% lines, 97.3% branches | sign-off `coverage` at 1f73534 |
| scan chains flushed | every chain | 8 chains, 0 of 1,546 bits wrong in each | scan flush of the routed netlist of r06 |

## Tools

The sign-off command `signoff` (installed on the machine) is the project's sign-off; only its SIGNOFF PASS counts.
The flow also needs Yosys with `read_slang`, OpenROAD, OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout and Python 3, with the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2` and the OpenROAD flow platform files in `$FLOW_HOME/platforms/ihp-sg13g2`, both read at run time.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off `lock`, `design`, `bench`, `coverage` and `mutants`, the flow through placement, the early sign-off run on the placed database, the floorplan and scan check and its self-test, the scan flush of the placed netlist and its self-test; ends with `N passed, N failed` |
| `make place` | synthesis, floorplan, scan flop replacement, power grid, global placement, scan stitching, repair, detailed placement |
| `make gds` | continues from placement: clock trees and post-tree repair, global routing with antenna repair, detailed routing, fill, extraction at both corners, the final database, netlist and SPEF, and the GDS |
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

Each miss stands in `signoff/pending` with its figure and cause.

- Run r07 (commit 4d958c7 onwards) rebuilds the block from a clean checkout on the 52% outline with `make signoff`;
  until its record is in, the routed figures above are those of r06 on the old planning core.
- Size: three channels give 82,733 routed standard cells in r06, about 2.7 times the 31,000 of the statement of work.
  The specification's Size section gives the corrected plan per unit.
- Bench runs `gaps` and `windows` fail on the frozen RTL (doc/verification.rst, Misses): every channel raises a jump
  flag in the third epoch after a three-epoch `adc_valid` gap, because the Kalman covariance saturates in its 48-bit
  accumulator, and a window read held by the Kalman RAM initialization and cut by `hresetn` returns its word to the
  next read. Both stay in as listed misses; the fix is the first functional ECO. While they fail, sign-off cannot
  judge coverage and mutants. Measured outside sign-off with the two runs expecting the RTL's present behaviour:
  98.2% of lines, 97.6% of branches, 27 of 30 mutants (90%) and 19 of 20 in control.
- Four mutants survive: two hold a clock gate open in functional mode, which changes no output, and the bench may not
  look inside the block (sign-off's design check refuses it), so the gated clocks are not checked to stop; the Kalman
  window select and the ensemble's seeded record mutants are equivalent at the outputs (doc/verification.rst, Limits).
- The SRAMs have no production test from the chip's pins: their BIST ports are tied off, the scan chains hold flops
  only, and the memory windows only read.
- Chain 7 holds every `hclk` flop (1,457) and is half as long again as the `mclk` chains (998 to 999 each), since each
  chain keeps to one tester clock.
- The four-state reset check (`make fourstate`, with `make fourstate-selftest` showing it fail without resets) runs
  in `make signoff`, not in CI, since it takes three minutes.

The block is flat, so no flat-timing script across a hierarchy is needed.
