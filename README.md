# Sweetbriar-VBR engine

Sweetbriar-VBR is the voltage-behind-reactance machine engine of a real-time drive and grid simulator chip.
In every 1 us step it takes the terminal voltages of each synchronous machine from the network solver,
returns the 3x3 interfacing conductance and the history currents for the next step, and advances the
machine's rotor fluxes, torque, speed and angle by the trapezoidal rule. It is one flat hard macro in ASAP7
at 900 MHz with six SRAM macros and three multiply-accumulate lanes, carrying six machines per step.

![Routed design, runs 12 to 14](runs/vbr_engine_routed.png)

The L-shaped block after routing (run 12; runs 13 and 14 build the same layout): the SRAM row on the south
edge of the long arm, the notch for the shaft model in the north-east corner, and the M5 to M9 supply grid
over the logic.

## After release 1.0.1: work toward release 1.1

Main carries work toward release 1.1, which is not released; release 1.0.1 stays buildable from commit
727530c. The layout changes, with the same RTL, outline, limits and testbench:

- the scan chains are restitched in clock-tree order after the tree (`flow/scripts/scan_restitch.tcl`):
  nine hops in ten between flops of one leaf buffer, against three in ten;
- the hold margin is 12 ps, sized from run 14's gap between the flow's last repair and sign-off by
  endpoint class (`scripts/hold_gap`), and the SRAM clocks are aimed 125 ps before the register mean;
- global routing keeps more reserve on M2 and M3 and less above (`flow/scripts/route_plan.tcl`);
- 84 clusters of spare cells (588 cells, 504 of them gates and flops) are placed after global placement
  (`flow/scripts/spare_cells.tcl`), counted and listed by `make figures`;
- detailed routing writes its marker report after every pass.

Run 15 is the first full run of this work, from a clean checkout at 44c4c11 (SRAM clock lead still
100 ps). Its hold repairs put in 1,632 hold buffers (run 14: 4,578), of which 113 on scan hops; global
routing left no overflow with 22% less demand on M2; detailed routing left 24,951 markers after its first
pass (run 14: 33,794) and 153 after its sixth, but the first four passes took 61 minutes at 8 threads, and
the run stopped with the session before routing ended: its routing time and sign-off are not known. A
trial with the SRAM clocks 125 ps early left 935 hold buffers at global route with hold met.

Records: `runs/scan_order.rst`, `runs/routing_time.rst`, `runs/spare_cells.rst`.

## Release 1.0.1

Release 1.0.1 is commit 727530c. It changes the constraints of the tester modes, not the layout. Release
1.0's `shift` constraints held `scan_en` at 1, and OpenSTA passes no clock through a clock gate whose test
enable is held at 1, so sign-off's shift analysis left 4,534 endpoints behind the gates unclocked. Release
1.0.1 leaves `scan_en` free in `shift` and times it into every SE pin, adds the stuck-at `capture` mode
(`scan_en` low, `scan_mode` high, both clocks at 100 MHz), and holds every mode's constraints to a stage
check with no unconstrained endpoint (`make check-modes`), whose failing case is release 1.0's shift SDC.
The record is `runs/scan_modes.rst`.

Its release run (run 14) built the block from a clean checkout with an empty `build/`: the flow stages
(synthesis to the ECO's GDS, 12 threads) at 13d9a9f, then `make signoff`, `make handoff` and `signoff run
signoff/vbr_engine.toml --release` at 727530c, which changes no stage input. Between the two, a first whole
run failed only its record check (three figures of the constraints moved) and a run with `--record` renewed
`runs/signoff.csv`. The whole run of `make signoff` and the release run both end in SIGNOFF PASS, 29
checks passed and none open, in `func`, `shift` and `capture` at SS, TT and FF. The record with stage wall
times is `runs/release.rst`.

## Release 1.0

Release 1.0 is commit e500412. Its release run (run 13) built the block from a clean checkout with an
empty `build/`: `make signoff` (synthesis to the ECO's GDS, the whole `signoff run` and the project's own
scripts; started at 5b9cbb0, which differs from e500412 only in the hand-off target's second failing
case), then `make
handoff` and `signoff run signoff/vbr_engine.toml --release`. The block is **signed off**: the whole run
and the release run both end in SIGNOFF PASS with 29 checks passed and none open. Run 13 repeats run 12
(flow commit 0125b6f) exactly: every stage's database is equal, file for file. The record with stage
wall times is `runs/release.rst`; the records that report the release were committed after it.

`make handoff` builds the hand-off views into `build/handoff/` (none is committed): the GDS, an
L-shaped LEF abstract, Liberty timing models of the `func` mode at SS, TT and FF (late and early), the
final and the integration netlist, the SPEF of each corner and the SDCs of the three modes. Each view has its
own check, and each check is run once on a spoiled copy. `doc/integration.rst` is written for the
top-level owner: outline, pins, power and IR split, clocks, port budgets, resets, scan, and what rests on
an estimate.

## Targets and results

All figures are from release 1.0.1's run (run 14) unless the row says otherwise. Its layout figures equal
run 13's, the release run of release 1.0.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | at most 900 cycles a step, 2 machines a lane | 888 cycles, 2 machines a lane | sign-off, bench `+test=workload` |
| Latency without contention | at most 80 cycles | 48 cycles | sign-off, bench `+test=latency` |
| Setup at SS, 5% OCV | no negative slack | +41.0 ps (`func`, SS), no Vt swap | sign-off |
| Hold at SS and FF | no negative slack | `func` +12.9 ps (FF), +24.8 ps (SS); `shift` +5.3 ps (FF, `scan_en` into a clock gate), +14.8 ps (SS); `capture` +12.9 ps (FF), +24.8 ps (SS) | sign-off |
| Slew, capacitance | within the Liberty limits at every corner | no pin over | sign-off |
| Clock-pin slew | at most 60 ps at TT | 34.2 ps | sign-off |
| Accumulate loop at SS, no exception | met | +148.0 ps worst lane, no exception | `make figures` |
| SLVT share | at most 25% of cells | 6.3% | `make figures` |
| Cells | about 50,000 placed | 51,762 placed, 44,946 after synthesis | sign-off |
| Starting utilization | 54% | 54.2% of the L-shaped core from synthesis in run 10, 58.9% after routing | runs 10 and 14 |
| Die area | at most 22,538.8 um2 (frozen outline) | 22,539 um2 bounding box | sign-off |
| Clock skew, `core_clk` | at most 85 ps (specification, Timing budgets) | 51.1 ps at SS, 45.6 ps at FF; mean insertion 326.3 ps at SS | `make figures` |
| Port registers around the mean | sign-off's port skew | 22.5 ps at SS, 26.6 ps at FF | sign-off |
| Signal layers | M1 to M7, M8 and M9 for power | routed on M2 to M7, 457,746 um, no router marker | sign-off |
| Static IR drop | within 3% per rail, shared with the chip grid | 0.86% VDD, 0.79% VSS (estimate: SRAM power from Liberty and the specification's figures) | sign-off |
| Power | | 35.9 mW on the workload at TT (estimate, same reason) | sign-off |
| DRC, LVS | no error beyond a stock block's | pass; LVS by trace (the kit has no LVS deck) | sign-off |
| Bench, coverage, mutants | pass | pass: 16 of 16 items, lines 100%, branches 99.5%, mutants 30 of 30 and 17 of 20 | sign-off |
| Scan | full scan, 8 chains | 5,167 flops on 8 chains, flushed on the final netlist | `make scan-flush` |
| Scan modes timed | every scan flop clocked in shift and capture | `shift` and `capture` at SS, TT and FF with no unconstrained endpoint; shift setup +893.9 ps (SS) | sign-off, `make check-modes` |
| Record | figures within 2% of `runs/signoff.csv` | pass, 20 of 20 figures against run 14's renewed record | sign-off |
| Hand-off views | each passes its own check | HANDOFF PASS: inputs, netlist, LEF, Liberty at SS, TT and FF (-7.7 to +9.2 ps of sign-off's port slacks, tolerance 10 ps); each check fails on its spoiled copy | `make handoff` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS in `func`, `shift` and `capture`, and the release bars pass | sign-off, `--release` |

The exit criteria of the release: sign-off passes on the block; the accumulate loop meets setup at SS with
OCV and no timing exception (+148.0 ps); the SLVT share is at most 25% (6.3%); the sustained workload
shows two machines per lane in each step of at most 900 cycles (888). All four are met by runs 13 and 14.

The block is flat, so there is no hierarchy to time across and no partition of its own to sign off.

Checks that are skipped or limited:

- `fakeram7_128x64` and `fakeram_256x64` have no layout in the kit. The GDS merge takes them as empty
  cells, so DRC and LVS see their LEF pins only.
- The SRAMs have typical-only timing views, used at every corner with a 10% derate, so every figure on a
  path through an SRAM, and the power and IR drop, are estimates.
- Capture at speed (launch on capture at 900 MHz) is not timed: the `capture` mode is stuck-at capture
  at the tester's 100 MHz.
- Release 1.0 (run 13) timed no SE pin in any mode and no data path with the tester's clocks, and its
  stage check's `check_setup` test read an empty report in every mode (`runs/scan_modes.rst`). Both are
  mended from release 1.0.1 on.
- `make shift-timing` is retired: sign-off's `shift` mode times all that it did. On this machine's
  OpenROAD it found no path at either corner.
- The Liberty models cover the `func` mode only (not `shift` or `capture`), without the crossings between the clocks and the reset
  pins; they agree with sign-off's port slacks within 10 ps (`doc/integration.rst`, Hand-off views).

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
`func`, `shift` and `capture` modes with every scan flop clocked in both tester modes, the flow to GDS on
the L floorplan with wire RC fitted to the extraction (`scripts/fit_wire_rc`), repair margins sized from
run 10, clock sinks kept near their leaves, buffered scan outputs, a Vt-only ECO stage on the routed
database, the hand-off views with their checks (`make handoff`), the integration notes, and the release
runs of releases 1.0 and 1.0.1.

Open, none of them a target: the routing hot spot in the crossbar (x 96 to 108 um, y 51 to 60 um), which
keeps detailed routing at about 2 h 54 min at 8 threads (2 h 3 min at 12 in run 14); capture at speed is
not timed; the saturation unit negates an SRAM offset ahead of its capture register, so that read path
leans on the early SRAM clock rather than on a register before use (specification, Memories); 4,578 hold
buffers from the 20 ps hold margin; three mutants survive, each argued unobservable in
`runs/mutants.rst`.

RTL changes after the freeze at a1f98f9:

| Commit | Change | Reason |
|---|---|---|
| c3b5287 | STAGING, the high half of a 64-bit register-port write, has no reset and keeps its content across both resets | review case S5 in `doc/design_review.rst`: a write held across a core reset wrote {wdata, 0} |

## Building and testing

The test command, which `.ci/run` calls:

    make ci

It runs the testbench, coverage, the mutation check and the flow through placement, then the floorplan
check (and its failing case), the tester modes' stage check (`make check-modes`, and its failing case)
and `signoff run --early` on the placed database.

`make signoff` runs outside CI (4 h 15 min in run 13 at 8 threads; run 14's flow took 2 h 19 min at 12). It builds everything from a clean checkout to the ECO's GDS (`make synth`,
`floorplan`, `place`, `cts`, `grt`, `route`, `final`, `eco`, each saving its database under `build/flow`),
runs `signoff run` over every group and the three modes, and runs the project's own scripts on the final
netlist: `make scan-flush` (scan shift flush of every chain), `make figures` (SLVT share, cell count,
utilization in the L, clock skew and insertion, the accumulate loop without exceptions, and from run 15 on
the spare cells), `make four-state`
(Icarus, no control output unknown after reset) and `make check-modes` (the `shift` and `capture` constraints on the final database). Each of
these own checks also runs a failing case of its own. `make handoff` then builds the hand-off views from
the ECO's database and sign-off's run into `build/handoff/` (about 17 minutes at 4 threads), each with its
check and a failing case. Other targets: `make hold-buffers` (hold buffers and their loads by class), `make place-report`, `make layout-image`,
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
| `constraints/` | SDC for `func`, `shift`, `capture` (with the tester modes' shared file) and the flow |
| `flow/` | ORFS configuration and the team's Tcl stages |
| `scripts/` | floorplan check, scan flush, figures check, four-state simulation, hold gap between the flow and sign-off |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface specification, design review |
| `runs/` | run table and records |
