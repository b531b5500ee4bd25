# Sweetbriar-VBR engine

Sweetbriar-VBR is the voltage-behind-reactance machine engine of a real-time drive and grid simulator chip.
In every 1 us step it takes the terminal voltages of each synchronous machine from the network solver,
returns the 3x3 interfacing conductance and the history currents for the next step, and advances the
machine's rotor fluxes, torque, speed and angle by the trapezoidal rule. It is one flat hard macro in ASAP7
at 900 MHz with six SRAM macros and three multiply-accumulate lanes, carrying six machines per step.

![Routed design, run 12](runs/vbr_engine_routed.png)

The L-shaped block after routing (run 12): the SRAM row on the south edge of the long arm, the notch for
the shaft model in the north-east corner, and the M5 to M9 supply grid over the logic.

## Targets and results

The block is **signed off**: a whole `signoff run` in both modes on run 12 eco ends in SIGNOFF PASS (28
checks pass, none open). Run 12 was built from synthesis to GDS by the flow at commit 0125b6f, with no cell
changed by its ECO stage (`runs/closure.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at most 900 cycles a step, 2 machines a lane | 888 cycles, 2 machines a lane | bench `+test=workload` |
| Latency without contention | at most 80 cycles | 48 cycles | bench `+test=latency` |
| Setup at SS, 5% OCV | no negative slack | +41.0 ps (`func`, SS), no Vt swap | run 12 eco, sign-off |
| Hold at SS and FF | no negative slack | +12.9 ps (FF), +24.8 ps (SS) | run 12 eco, sign-off |
| Slew, capacitance | within the Liberty limits at every corner | no pin over | run 12 eco, sign-off |
| Clock-pin slew | at most 60 ps at TT | 34.2 ps | run 12 eco, sign-off |
| Accumulate loop at SS, no exception | met | +148.0 ps worst lane, no exception | run 12 eco, `make figures` |
| SLVT share | at most 25% of cells | 6.3% | run 12 eco, `make figures` |
| Cells | about 50,000 placed | 51,762 placed, 44,946 after synthesis | run 12 |
| Starting utilization | 54% | 54.2% of the L-shaped core from synthesis in run 10, 58.9% after routing in run 12 | runs 10 and 12 |
| Die area | at most 22,538.8 um2 (frozen outline) | 22,539 um2 bounding box | run 12 eco, sign-off |
| Clock skew, `core_clk` | at most 85 ps (specification, Timing budgets) | 51.1 ps at SS, 45.6 ps at FF; mean insertion 326.3 ps at SS | run 12 eco, `make figures` |
| Port registers around the mean | sign-off's port skew | 22.5 ps at SS | run 12 eco, sign-off |
| Signal layers | M1 to M7, M8 and M9 for power | routed on M2 to M7, 457,750 um, no router marker | run 12 eco, sign-off |
| Static IR drop | within 3% per rail, shared with the chip grid | 0.86% VDD, 0.79% VSS (estimate: SRAM power from Liberty and the specification's figures) | run 12 eco, sign-off |
| Power | | 35.9 mW on the workload at TT (estimate, same reason) | run 12 eco, sign-off |
| DRC, LVS | no error beyond a stock block's | pass; LVS by trace (the kit has no LVS deck) | run 12 eco, sign-off |
| Bench, coverage, mutants | pass | pass: 16 of 16 items, lines 100%, branches 99.5%, mutants 30 of 30 and 17 of 20 | run 12 eco, sign-off |
| Scan | full scan, 8 chains | 5,167 flops on 8 chains, flushed on the final netlist | `make scan-flush` |
| Record | figures within 2% of `runs/signoff.csv` | the file was renewed from this run with `--record`; it is compared from the next run on | run 12 eco |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | run 12 eco |

The block is flat, so there is no hierarchy to time across and no partition of its own to sign off.

Checks that are skipped or limited:

- `fakeram7_128x64` and `fakeram_256x64` have no layout in the kit. The GDS merge takes them as empty
  cells, so DRC and LVS see their LEF pins only.
- The SRAMs have typical-only timing views, used at every corner with a 10% derate, so every figure on a
  path through an SRAM, and the power and IR drop, are estimates.
- `flow/scripts/check_stage.tcl` checks the shift SDC without its test for unconstrained endpoints,
  because OpenSTA passes no clock through a clock gate whose test enable is held at 1. Scan capture
  (`scan_mode` high with `scan_en` low) is not timed.
- The shift SDC sets no 5 fF load on the `shaft_*` outputs, which the `func` SDC does.

## RTL freeze

The RTL is frozen at commit a1f98f9 (three lanes). The outline that the 54% starting utilization gives for
it is fixed and never grows:

| Item | Value (um) |
|---|---|
| die polygon | (0, 0) (183.87, 0) (183.87, 79.65) (110.322, 79.65) (110.322, 122.58) (0, 122.58) |
| core polygon | (2.16, 2.16) (181.71, 2.16) (181.71, 77.49) (108.162, 77.49) (108.162, 120.42) (2.16, 120.42) |
| bounding box | 183.87 x 122.58, 22,538.8 um2 |
| core area of the L | 18,076.2 um2 |

From the freeze on, every RTL change needs a reason from a report, a review or a failing test. Sign-off
reports its own utilization (48.6%) over the core's bounding box; the figures here are over the L.

## Closed and open

Closed: the specification, the reference model and schedule, the full RTL at three lanes, the
self-checking testbench (12 runs against the model, with the review cases S1 to S5), constraints for the
`func` and `shift` modes, and the flow to GDS on the L floorplan with wire RC fitted to the extraction
(`scripts/fit_wire_rc`), repair margins sized from run 10, clock sinks kept near their leaves, buffered scan
outputs, and a Vt-only ECO stage on the routed database. The hand-off views (`make handoff`) and the
integration notes (`doc/integration.rst`) are written; the notes' figures are still those of run 10 eco.

Open: the routing hot spot in the crossbar (detailed routing takes 2 h 54 min), the figures of
`doc/integration.rst` and a hand-off built from run 12, and the release run.

RTL changes after the freeze at a1f98f9: STAGING keeps its content across both resets (commit c3b5287,
review case S5 in `doc/design_review.rst`).

## Building and testing

The test command, which `.ci/run` calls:

    make ci

It runs the testbench, coverage, the mutation check and the flow through placement, then the floorplan
check (and its failing case) and `signoff run --early` on the placed database.

`make signoff` runs outside CI. It builds everything from a clean checkout to the ECO's GDS (`make synth`,
`floorplan`, `place`, `cts`, `grt`, `route`, `final`, `eco`, each saving its database under `build/flow`),
runs `signoff run` over every group and both modes, and runs the project's own scripts on the final
netlist: `make scan-flush` (scan shift flush of every chain), `make figures` (SLVT share, cell count,
utilization in the L, clock skew and insertion, the accumulate loop without exceptions), `make four-state`
(Icarus, no control output unknown after reset) and `make shift-timing` (shift with `scan_en` free). Each of
these own checks also runs a failing case of its own. Other targets: `make place-report`, `make layout-image`,
`make routed-image`, `make bench`, `make mutants`, `make coverage`.

Required tools, all installed on the build machine: the `signoff` command (the project's sign-off; only
SIGNOFF PASS counts), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), Verilator, Icarus
Verilog, KLayout and Python 3. `build/` may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `vbr_schedule_pkg.sv` and `vbr_seed_pkg.sv` are generated by `model/` |
| `model/` | operation list, bit-exact model, double-precision check, scheduler, case generator |
| `tb/` | testbench and the SRAM simulation model |
| `tests/cases/` | generated test cases and the floorplan check's failing case |
| `constraints/` | SDC for `func`, `shift` and the flow |
| `flow/` | ORFS configuration and the team's Tcl stages |
| `scripts/` | floorplan check, scan flush, figures check, four-state simulation |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface specification, design review |
| `runs/` | run table and records |
