# CMCU

The clock monitoring and control unit of a navigation satellite's payload timing ASIC, in IHP SG13G2 at 122.76 MHz.
Each of its channels measures one atomic standard's beat note against the master clock, a Kalman filter tracks its
phase, frequency and drift, and an ensemble of the channels steers a DDS tuning word. An AHB-Lite slave holds the
configuration and status, and a 64-bit baseband bus passes through in two register stages. The block is flat
(`cmcu`), with `CHANNELS` = 3 and six SRAM macros (one history SRAM per channel and three more), four clocks (`mclk`, `mclk_d2`, `mclk_d4`, `hclk`) and two
modes (`func`, `shift`).

![Routed CMCU](runs/figures/cmcu_routed_r07.png)

Routed layout of run r07, the clean rebuild of commit ae22ae9 on the 52% outline: history SRAMs along the south edge,
the Kalman RAMs at the north centre facing each other across the datapath, the steering log north-east. The unit
picture (runs/figures/cmcu_units_r07.png) draws each unit in its own colour with the macros named.

![CMCU units](runs/figures/cmcu_units_r07.png)

## Release 1.0

Release 1.0 is this commit. Its figures come from run r07: `make signoff` from a clean checkout of ae22ae9 with an
empty `build/`, which rebuilt the block to GDS in 2 h 22 min (detailed routing 92 min of it) and then ran
`signoff run signoff/cmcu.toml --record` and the project's own checks. The commits after ae22ae9 change documents,
records, the pending list's texts and pictures, put the post-route ECO stage into the chain between detailed routing
and finish (not yet part of a rebuild), and give each stage's input record a temporary name of its own (four of the project's checks in r07 stopped on a shared one before they
ran, and were run again one by one on the r07 build; see the run record r07, Clean rebuild with sign-off).

**The block is not signed off.** Sign-off ended SIGNOFF OPEN (21 checks passed; open: bench, coverage, mutants,
gatesim, slack, clocks, electrical): every failing item is on the pending list, with its figure and cause, and
runs/signoff.csv holds the recorded figures. The misses are slow-corner setup after routing (-2.42 ns on 803 endpoints), the slew,
capacitance and fanout limits on about 150 pins, shift-mode scan-input hold (-0.056 ns), the divider registers' port
skew in the shift mode, two bench runs that fail on the frozen RTL (so coverage and mutants cannot be judged), and in
the clock report the `mclk` skew and the SRAM clock lead of three SRAMs. The RTL is frozen at a3d74fd.

## Targets and results

Run r07 unless named otherwise; sign-off figures are sign-off's own, with its extraction.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| standard cells | about 31,000 planned at four channels; corrected plan 66,726 at three (Size section) | 66,726 after synthesis, 82,350 routed | r07 |
| die and utilization | 3,780,000 to 3,786,400 um2, aspect 2.0, 52% | 2,751.84 x 1,375.92 um, 51.5% (cells 1,304,017 um2, macros 581,795 um2) | r07, clock report |
| setup, functional mode | 0 at every corner | -2.42 ns slow (803 of 17,202 endpoints); typical and fast met | r07 sign-off `slack` |
| hold, functional mode | 0 at every corner | -0.014 ns fast (1 endpoint); slow and typical met | r07 sign-off `slack` |
| `hrdata` output budget | 0 | -0.45 ns slow (2 of 147 endpoints) | r07 sign-off `slack` |
| recovery and removal | 0 | met in both modes at every corner | r07 sign-off `slack` |
| setup, shift mode | 0 | met at every corner | r07 sign-off `slack` |
| hold, shift mode | 0 | -0.033 / -0.049 / -0.056 ns slow / typical / fast, from `scan_in[4]` | r07 sign-off `slack` |
| insertion delay from the `mclk` pin | 2.7 ns to `mclk`, 3.0 ns to divided sinks | max 2.13 `mclk`, 1.91 `mclk_d2`, 2.09 `mclk_d4` (slow); 0.95, 0.82, 0.93 (fast) | r07 clock report |
| skew within a domain, and on crossings | 0.6 ns | `mclk` 0.649 (slow, miss), 0.347 (fast); divided 0.13 to 0.29; crossings at most 0.296 (slow) | r07 clock report |
| SRAM clock lead over its pin-edge registers | 0.1 to 0.4 ns at both corners | pass on 5 of 8 pins; `u_kram_b` A_CLK 0.453 slow, `u_log` 0.435 slow, `u_hist[2]` 0.032 and `u_kram_b` 0.044 fast | r07 clock report |
| clock-pin slew (sign-off `clocks`) | 150 ps at typical | met | r07 |
| port skew in shift (sign-off `clocks`) | 1.2 ns | 1.54 ns at the divider registers | r07 |
| slew, capacitance, fanout (slow) | Liberty limits | 114, 29 and 7 pins over | r07 sign-off `electrical` |
| static IR drop | 3% per rail | 0.09% (1.10 mV on `VDD`, 0.81 mV on `VSS`) | r07 sign-off `ir` |
| routing, antennas, LVS, equivalence, crossings, grid | clean | pass | r07 sign-off |
| DRC (kit deck) | clean | pass, 3 of 3 items (5,380 s) | r07 sign-off `drc` |
| power of the sustained workload, typical corner | none given | 63.1 mW from `VDD` (52.6 mA at 1.20 V), of which clock 30.9 mW, on the bench run `workload` | r07 sign-off `power` |
| power with the stated input activity (each input toggling once in ten `mclk` cycles) | none given | 215 mW (179 mA at 1.20 V) | r07 `make power-report` |
| bench runs | 12 at most, under 40 s | 10 runs; 12 of 14 items pass (`gaps`, `windows` listed misses) | r07 sign-off `bench` |
| RTL coverage | 90% of lines and branches | not judged while two runs fail; 98.2% / 97.6% outside sign-off | 8062142 |
| mutants caught | 85% of 30, 70% of 20 in control | not judged while two runs fail; 90% / 95% outside sign-off | 8062142 |
| gate-level simulation | every run | 16 of 20 items (the two listed misses on both netlists) | r07 sign-off `gatesim` |
| control outputs known after reset (four-state run) | none unknown | none unknown | r07 `make fourstate` |
| scan chains flushed | every chain | 8 chains (998 to 1,457 flops), 0 of 1,546 bits wrong in each | r07 scan flush of the routed netlist |
| hand-off views | every view | `make views` on the r07 build: Liberty at slow, typical and fast, LEF abstract, netlists with and without supplies, SPEF at three corners, SDC of both modes, GDS | r07 |
| timing models against the routed database | 20 ps | 122 arcs a corner within tolerance at slow, typical and fast; self-test rejects a moved arc | r07 `make check-views` |

## Tools

The sign-off command `signoff` (installed on the machine) is the project's sign-off; only its SIGNOFF PASS counts.
The flow also needs Yosys with `read_slang`, OpenROAD, OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout and Python 3, with the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2` and the OpenROAD flow platform files in `$FLOW_HOME/platforms/ihp-sg13g2`, both read at run time.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off `lock`, `design`, `bench`, `coverage` and `mutants`, the flow through placement, the early sign-off run on the placed database, the floorplan and scan check and its self-test, the scan flush of the placed netlist and its self-test; ends with `N passed, N failed` |
| `make place` | synthesis, floorplan, scan flop replacement, power grid, global placement, scan stitching, repair, detailed placement |
| `make gds` | continues from placement: clock trees and post-tree repair, global routing with antenna repair, detailed routing, the post-route ECO, fill, extraction at both corners, the final database, netlist and SPEF, and the GDS |
| `make eco` | the post-route ECO stage on the routed database: two functional passes (slew, capacitance, fanout, setup at the slow corner, hold at the fast corner) and a hold pass in the shift mode, each legalizing the changed cells, routing their nets again and stopping on routing violations or open nets; both modes before and after in `reports/10_eco.txt` |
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

Each miss stands in `signoff/pending` with its figure, cause and attempts.

- Slow-corner setup after routing misses by 2.42 ns on 803 endpoints, mostly the Kalman RAM read data into the MAC
  partial products and the `hclk` reset synchronizer into the active parameter words. After detailed routing their
  long wires load size-1 drivers (114 slew and 29 capacitance pins over), which the repairs before detailed routing
  could not see: global routing read -0.64 ns. The ECO stage (`make eco`), now between detailed routing and finish, took the r07
  database in its first pass from 111 slew pins to 3 and from -2.40 to -1.90 ns in the flow's own timing, but left
  937 failing endpoints against 818, and its second and shift-mode passes have not run on it (see the run record
  r07 ECO).
- Seven clock buffers at the roots drive 16 loads (fanout limit 8).
- Up to r07 the flow repaired hold in the functional mode only, so scan-input hold in the shift mode misses by up to
  0.056 ns at 17 endpoints (review finding S4). The ECO stage's shift-mode pass repairs it, but has not yet run
  through routing. In the shift mode the divider registers, clocked from the root buffer, also sit 1.54 ns before the
  port registers' mean (limit 1.2 ns).
- The clock report misses the `mclk` skew at the slow corner (0.649 ns against 0.6), because the gated branches arrive
  about 0.2 ns early and the east of the core late, and the SRAM lead on three SRAMs, whose pin-edge registers spread
  over more than the 0.3 ns window.
- Size: three channels give 82,350 routed standard cells, about 2.7 times the 31,000 of the statement of work. The
  specification's Size section gives the corrected plan per unit.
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
