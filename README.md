# Sweetbriar-VBR engine

Sweetbriar-VBR is the voltage-behind-reactance machine engine of a real-time drive and grid simulator chip.
In every 1 us step it takes the terminal voltages of each synchronous machine from the network solver,
returns the 3x3 interfacing conductance and the history currents for the next step, and advances the
machine's rotor fluxes, torque, speed and angle by the trapezoidal rule. It is one flat hard macro in ASAP7
at 900 MHz with six SRAM macros and three multiply-accumulate lanes, carrying six machines per step.

![Routed design, run 10](runs/vbr_engine_routed.png)

The L-shaped block after routing (run 10): the SRAM row on the south edge of the long arm, the notch for
the shaft model in the north-east corner, and the M5 to M9 supply grid over the logic.

## Targets and results

The block is **not signed off**. The first whole `signoff run` on the routed GDS in both modes (run 10,
after its ECO) ends in SIGNOFF OPEN, with the misses listed in `signoff/pending` and below. Figures come
from RTL commit a1f98f9 and flow commit cb56d6a (`runs/routing.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at most 900 cycles a step, 2 machines a lane | 888 cycles, 2 machines a lane | bench `+test=workload` |
| Latency without contention | at most 80 cycles | 48 cycles | bench `+test=latency` |
| Setup at SS, 5% OCV | no negative slack | +10.5 ps (`func`, SS); -26.8 ps before the ECO | run 10 eco, sign-off |
| Hold at SS and FF | no negative slack | +2.3 ps (FF), +18.2 ps (SS) | run 10 eco, sign-off |
| Accumulate loop at SS, no exception | met | +121.1 ps worst lane, no exception | run 10 eco, `make figures` |
| SLVT share | at most 25% of cells | 6.7% | run 10 eco, `make figures` |
| Cells | about 50,000 placed | 47,211 placed, 45,178 after synthesis | run 10 |
| Starting utilization | 54% | 54.2% of the L-shaped core from synthesis, 57.1% after routing | run 10 |
| Clock skew, `core_clk` | at most 85 ps (specification, Timing budgets) | 53.5 ps at SS, 34.6 ps at FF; mean insertion 329.9 ps at SS | run 10 eco, `make figures` |
| Port registers around the mean | sign-off's port skew | 16.6 ps (passes) | run 10 eco, sign-off |
| Signal layers | M1 to M7, M8 and M9 for power | routed on M2 to M7, 476,367 um, no router marker | run 10 eco, sign-off |
| Static IR drop | within 3% per rail | 0.87% (estimate: SRAM power from Liberty and the specification's figures) | run 10 eco, sign-off |
| DRC, LVS | no error beyond a stock block's | DRC 0 markers outside the 16 rules that stock blocks break too; LVS by trace passes (the kit has no LVS deck) | run 10 eco, sign-off |
| Bench, coverage, mutants | pass | pass (coverage in CI; mutants 29 of 30 and 18 of 20 caught, survivors in `runs/mutants.rst`) | sign-off |
| Scan | full scan, 8 chains | 5,167 flops on 8 chains, flushed on the final netlist | `make scan-flush` |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass; electrical (slew on long nets, 5 unbuffered scan outputs) and clocks (one clock pin at 67.4 ps against 60 at TT) are open. A second whole run wrote `runs/signoff.csv` with `--record`; record has not yet been judged against that file | run 10 eco |

The block is flat, so there is no hierarchy to time across and no partition of its own to sign off.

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

Closed: the specification, the reference model and schedule, the full RTL at three lanes, the self-checking
testbench (12 runs against the model), constraints for the `func` and `shift` modes, and the flow to GDS on
the L floorplan: SRAM row, pins by edge, taps, the power grid up to the M8 and M9 mesh, scan flop swap and
eight stitched chains, clock trees from a plan with the SRAMs on the register tree, repair at SS and FF,
global and detailed routing, the final netlist, SPEF and GDS, and a Vt-only ECO on the routed database.

Open: the misses in `signoff/pending` (slew on long nets and unbuffered scan outputs, which need buffers
and therefore a routed ECO or a new run; one clock pin over the clock slew limit).The own scripts pass on the final netlist: scan flush, figures, four-state
simulation and shift timing with `scan_en` free (hold +2.3 ps at FF). Timing through the SRAMs rests on their
typical-only views with a 10% derate and is an estimate.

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
