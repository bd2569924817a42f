# CMCU

The clock monitoring and control unit of a navigation satellite's payload timing ASIC, in IHP SG13G2 at 122.76 MHz.
Each of its channels measures one atomic standard's beat note against the master clock, a Kalman filter tracks its
phase, frequency and drift, and an ensemble of the channels steers a DDS tuning word. An AHB-Lite slave holds the
configuration and status, and a 64-bit baseband bus passes through in two register stages. The block is flat
(`cmcu`), with `CHANNELS` = 3 and six SRAM macros (one history SRAM per channel and three more), four clocks (`mclk`, `mclk_d2`, `mclk_d4`, `hclk`) and two
modes (`func`, `shift`).

![Placed CMCU](runs/figures/cmcu_placed.png)

Placed layout from run r05 (commit f2799c5): history SRAMs along the south edge, the Kalman RAMs at the north
centre facing each other across the datapath, the steering log north-east.

The design is not signed off. It has reached a legal placed database; the clock tree, routing and GDS are not built
yet, and placed setup timing misses at the slow corner (see Open items).

## Targets and results

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| placed standard cells | about 31,000 | 74,233 (66,705 after synthesis) | r04 |
| channel update (`update_cycles`) | 320 cycles at most | 119 | bench `workload`, commit 85e53d7 |
| setup WNS, slow corner, `mclk` (placed, ideal clocks) | 0, and -0.41 ns for the trial netlist | +0.002 ns | r05 |
| setup WNS, slow corner, `mclk_d2` | 0 | +0.032 ns | r05 |
| setup WNS, slow corner, `mclk_d4` | 0 | +0.049 ns | r05 |
| setup WNS, slow corner, `hclk` | 0 | +0.590 ns | r05 |
| hold WNS, slow and fast corners | 0 | +0.035 ns | r05 |
| utilization at RTL freeze | 52% | 66% (planning core 2,300 x 1,150 um) | r05 |
| bench runs | 12 at most, under 40 s | 9, 6.1 s | sign-off `bench` at 1f73534 |
| mutants caught | 85% of 30, 70% of 20 in control | 90%, 90% | sign-off `mutants` at 1f73534 |
| control outputs known after reset (four-state Icarus run) | none unknown | none unknown in 6,157 samples over three epochs | `make fourstate` at bb2610b |
| RTL coverage | 90% of lines and branches | 97.9% lines, 97.3% branches | sign-off `coverage` at 1f73534 |
| insertion delay, skew, IR drop, DRC, LVS | see the specification | not measured: no clock tree or routing yet | |

## Tools

The sign-off command `signoff` (installed on the machine) is the project's sign-off; only its SIGNOFF PASS counts.
The flow also needs Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3, with the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2` and the OpenROAD flow platform files in `$FLOW_HOME/platforms/ihp-sg13g2`, both read at run time.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off `lock`, `design`, `bench`, `coverage` and `mutants`, the flow through placement, the early sign-off run on the placed database, the floorplan and scan check and its self-test, the scan flush of the placed netlist and its self-test; ends with `N passed, N failed` |
| `make place` | synthesis, floorplan, scan flop replacement, power grid, global placement, scan stitching, repair, detailed placement |
| `make gds` | continues from placement: clock trees and post-tree repair, global routing with antenna repair, detailed routing, fill, extraction at both corners, the final database, netlist and SPEF, and the GDS |
| `make views` | the hand-off views under `build/cmcu/views/`: Liberty timing models at the slow and fast corners, LEF abstract, netlist, SPEF, SDC and GDS |
| `make signoff` | rebuilds to GDS, then runs `signoff run signoff/cmcu.toml` in full and the project's own checks (scan flush of the routed netlist, four-state reset run, clock report with routed parasitics); ends with `N passed, N failed` |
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
- doc/integration.rst: notes for the chip team
- doc/verification.rst: the testbench and its runs
- doc/design_review.rst: review findings and the tests that cover them
- runs/: the run table and a record of each run that decided something

## Open items

Each miss stands in `signoff/pending` with its figure.

- Size: the RTL synthesizes to about twice the planned 31,000 cells at three channels (r01).
- Setup and hold timing are met at placement with ideal clocks (r05, commit f2799c5), but have not been judged with a
  clock tree, routing and extracted parasitics yet.
- Scan chains are stitched after global placement (eight chains, four lockup latches). Chain 7 holds every `hclk`
  flop (1,457) and is half as long again as the `mclk` chains (994 each), since the chains keep to one tester clock.
- Sign-off's crossings check passes in both modes on the placed database (r04). The bench has no case with `hresetn`
  asserted at several points inside a window read; the interface specification says such a read is drained and dropped.
- The four-state reset check (`make fourstate`, with `make fourstate-selftest` showing it fail without resets) runs
  outside CI, since it takes three minutes.
- The power grid has no Metal5 stripes over the standard-cell rows (the grid generator stopped on them), only over the
  SRAMs; the drop has not been analysed.
- The bench's `gaps` case ends one epoch before the model would flag a jump on every channel two epochs after a
  three-epoch gap; the filter's behaviour after long gaps is not tested beyond that.
- Five mutants survive, each with no effect at the ports (doc/verification.rst, Limits): the two that hold a clock
  gate open in functional mode, one that delays the first window read after a reset by one `mclk` cycle (still within
  the specified wait states), one on the Kalman window select register, and one on the ensemble's record of a
  channel's seeded state. The bench does not look inside the block, so the gated clocks are not checked to stop.

The block is flat, so no flat-timing script across a hierarchy is needed.
