# Sweetbriar-VBR engine

Sweetbriar-VBR is the voltage-behind-reactance machine engine of a real-time drive and grid simulator chip.
In every 1 us step it takes the terminal voltages of each synchronous machine from the network solver,
returns the 3x3 interfacing conductance and the history currents for the next step, and advances the
machine's rotor fluxes, torque, speed and angle by the trapezoidal rule. It is one flat hard macro in ASAP7
at 900 MHz with six SRAM macros and three multiply-accumulate lanes, carrying six machines per step.

**Release 1.2.2 is signed off.** A clean checkout at b159211 with an empty `build/` (run 28, 8 threads)
ran `make signoff` to SIGNOFF PASS (29 checks, none open), and the project's own scripts passed on its
final database, `make figures` with a `core_clk` register skew of 68.5 ps at SS against 85 ps. Release
1.2.2 is release 1.2.1's layout with an ECO stage that holds the register skew: it measures the skew on
the routed database as `make figures` does and moves the clock-tree cell over a late branch to a faster
Vt and over an early one to a slower Vt (four cells in run 28). Release 1.2.1 (run 24) passed on its own
release run, but a clean rebuild of it (run 25) missed the skew bar (90.7 ps), which release 1.2.2 mends.
Release 1.2 (run 21), a metal-only change of release 1.1's layout, is not signed off, since its floorplan
check finds a clock gate in an SRAM pin channel.

![Routed design, run 28](runs/vbr_engine_routed.png)

The L-shaped block after routing (run 28, release 1.2.2, whose routes equal run 24's): the SRAM row on
the south edge of the long arm, the notch for the shaft model in the north-east corner, and the M5 to M9 supply grid over the logic.

## Release 1.2.2

Release 1.2.2 has release 1.2.1's RTL (422a532), floorplan, placement, clock tree and routes. Only the
ECO stage on the routed database differs (`flow/scripts/eco.tcl`, commits 1676d32 and b159211):

- It measures each clock's register arrivals at SS as `make figures` does (the midpoint of the early and
  late arrival, clock gates and SRAMs left out, `flow/scripts/clock_insertion.tcl`) and aims at 70 ps of
  skew, with no register more than 45 ps after the mean. The tree balances the gated branches only
  coarsely (lane 0's gated registers arrive first and lane 2's last), and the ECO stage used to move only
  branches more than 45 ps late, so nothing held the skew to its bar.
- Each round moves the clock cell nearest the root whose registers all lie on one side of the mean: over
  a late branch to the next faster Vt, over an early one to the next slower. Cells that clock an SRAM keep
  their Vt, and no cell is moved to a variant on the flow's dont-use list (clock gates stay LVT, the only
  gate the simulations model). A swap is taken back if it leaves the worst hold on the flow constraints at
  SS or FF below 10 ps and below its value before.

Release 1.2.2's stage inputs are those of b159211, and the commits after it change documents and records
only. Run 28 is its release run: a clean checkout at b159211 with an empty `build/` and 8 threads, `make
signoff`. Its routed database before the ECO equals run 24's byte for byte. The ECO stage moved four
cells. Three over late registers went to SLVT: the root of lane 2's gated tree
(`clkbuf_0_g_lane[2].u_lane.gated_clk`), a register-tree buffer (`clkbuf_3_4_0_core_clk_regs`) and a leaf
(`clkbuf_leaf_6_core_clk`). The leaf of the earliest register, a spare flop at 303.9 ps
(`clock_sink_leaf_5`), went to RVT. The whole sign-off run ended in SIGNOFF PASS, 29 checks passed and
none open, record 20 of 20 against run 24's, and `make signoff-own` passed: the floorplan check on the
final database, the scan flush of all eight chains, `make figures`, the four-state simulation and `make
check-modes`. `signoff run signoff/vbr_engine.toml --release` at a8986c6 on run 28's build then ended in
SIGNOFF PASS, 29 checks passed and none open (lock 2 of 2, record 20 of 20). On run 25's routed database,
whose routes differ, the same ECO stage moves 28 cells in seven rounds and takes the skew from 90.7 to
69.8 ps. Records: `runs/release_1_2.rst` (section Release 1.2.2), `runs/runs.rst`.

| Figure (sign-off unless named) | Release 1.2.1 (run 24) | Release 1.2.2 (run 28) |
|---|---|---|
| Clock skew, `core_clk` SS / TT / FF (`make figures`) | 79.8 / 72.2 / 68.0 ps | 68.5 / 65.6 / 64.4 ps (limit 85) |
| Mean register insertion, `core_clk` SS | 351.8 ps | 350.9 ps |
| Port registers around the mean, `core_clk` `func` SS | 39.3 ps | 38.4 ps (limit 55.6) |
| Clock cells moved by the ECO | 0 | 4 (3 to SLVT, 1 to RVT) |
| Setup, SS, `func` / `shift` / `capture` | +38.1 / +860.0 / +860.0 ps | +38.1 / +860.0 / +860.0 ps |
| Hold, FF, `func` / `shift` / `capture` | +11.6 / +9.5 / +9.5 ps | +11.6 / +8.6 / +8.6 ps |
| Hold, SS, every mode | +26.3 ps | +24.8 ps |
| Power on the workload at TT (estimate) | 36.25 mW (clock 3.65 mW) | 36.26 mW (clock 3.66 mW) |
| Placed cells, wire | 49,092, 490,298 um | 49,092, 490,298 um |
| Flow from synthesis to the ECO's GDS, wall | 6,842 s | 6,692 s (detailed routing 5,251 s) |
| Sign-off | SIGNOFF PASS on run 24; a clean rebuild (run 25) missed the skew of `make figures` | SIGNOFF PASS and own scripts pass, from a clean checkout |

Open:

- The least hold fell by 0.9 ps at FF in `shift` and `capture` (+9.5 to +8.6 ps, the input path from
  `shaft_in_data[7]` to `u_shaft_port.in_entry[39]`). The input delays count from the mean register
  arrival, which the ECO's moves lowered, so the data arrives earlier while that register's clock did not
  move. The ECO stage checks only the worst hold on the flow constraints (+5.0 ps at FF on another path,
  unchanged), so it did not see this path fall.
- The first clean run with the new stage (run 26, at 1676d32) moved lane 2's clock gate to
  `ICGx1_ASAP7_75t_SL`, a dont-use cell with no simulation model, and `make scan-flush` stopped on it;
  b159211 mends that. Its sign-off run had passed.
- Detailed routing repeated run 24's exactly in runs 26 and 28, each with 8 threads on 8 cores of their
  own. Run 25, whose 8 threads shared 7 cores with other runs, did not. The ECO stage now absorbs such a
  difference in the skew. The other figures of a routing that differs were seen only on run 25.

## Release 1.2.1

Release 1.2.1 has release 1.2's function and RTL (422a532), outline, pins, limits and testbench, in a new
layout that changes every mask. Three things differ from the flow that laid out release 1.1:

- The SRAM pin channels stay free of logic from placement to global routing. Each legalization that
  could move a cell into a channel (placement's last, the clock tree's and its repair's, and the one
  before global routing) is followed by `vbr_channel_clear`, which moves such a cell above its SRAM and
  legalizes it with the channels blocked (`flow/scripts/channels.tcl`). The tree and global-route stages
  end with the floorplan check, and `make signoff` runs it on the final database.
- Clock gates and tree buffers are padded in every legalization from detailed placement on (18 sites a
  side of a gate, 4 of a tree buffer, `flow/scripts/clock_padding.tcl`). The register file's word gates
  and their root buffers no longer crowd one spot, and detailed routing ended in 9 passes.
- The tester constraints put the clock gates' SE pins into each domain's scan-enable exceptions. The
  query found register data pins only, so a gate's SE pin was timed for hold against the other clock's
  arrival of `scan_en`, which no repair saw (run 17's miss in `shift` was this path).

The flow now lays out the RTL of `rtl/`, so release 1.2's new registers are ordinary scan flops on the
chains and every spare cell is free. The metal change's stage and lists (`flow/scripts/spare_change.tcl`,
`flow/spare_change.*`, the `--change` options of `scripts/check_floorplan` and `scripts/scan_flush`) and
release 1.1's patched RTL (`flow/release_1_1.patch`) stay in the tree outside the build; they run at
commit 05fcbeb.

Release 1.2.1 is commit a91056a, whose stage inputs are those of 4bdaf16. Run 24 is its release run, at
4bdaf16, in a fresh clone whose `build/` held the files of run 23 (the same flow before the placement
fix). Every stage ran again from synthesis, since the stage sums name the checkout's path. `make signoff` built the flow to the
ECO's GDS in 6,842 s at 8 threads (`make stage-times`; detailed routing 5,403 s) and ended its whole
sign-off run with every check passed but the record (wire +3.8% and 88 more excepted endpoints against
run 21's record). A whole run with `--record` on the same database then ended in SIGNOFF PASS (28
checks, none open) and renewed `runs/signoff.csv`. `make signoff-own` passed: the floorplan check on the
final database, the scan flush of all eight chains, `make figures`, the four-state simulation and
`make check-modes`. `make handoff` on that run ended in HANDOFF PASS (Liberty within -6.0 to +7.0 ps of
sign-off's port slacks), and `signoff run signoff/vbr_engine.toml --release` at a91056a ended in SIGNOFF PASS,
29 checks passed and none open (lock 2 of 2, record 20 of 20), in `func`, `shift` and `capture` at SS, TT
and FF. Records: `runs/release_1_2.rst` (section Release 1.2.1), `runs/runs.rst`.

| Figure (sign-off unless named) | Release 1.1 (run 16) | Release 1.2 (run 21) | Release 1.2.1 (run 24) |
|---|---|---|---|
| Placed cells | 48,870 | 48,870 | 49,092 |
| Spare gates and flops used, free (`make figures`) | 0, 504 | 28, 476 | 0, 498 (83 clusters) |
| Scan flops on the chains | 5,167 | 5,167 | 5,171 |
| Cell area | 6,865.9 um2 | 6,865.9 um2 | 6,869.0 um2 |
| Wire | 471,883 um | 472,546 um | 490,298 um |
| Setup, SS, `func` / `shift` / `capture` | +46.2 / +899.2 / +899.2 ps | +46.3 / +899.1 / +899.1 ps | +38.1 / +860.0 / +860.0 ps |
| Hold, FF, `func` / `shift` / `capture` | +9.5 ps in each | +9.5 ps in each | +11.6 / +9.5 / +9.5 ps |
| Clock skew, `core_clk` SS (`make figures`) | 77.4 ps | 77.2 ps | 79.8 ps (limit 85) |
| Port skew, `core_clk` SS | 36.4 ps | | 41.1 ps (limit 55.6) |
| Power on the workload at TT (estimate) | 36.11 mW | 36.11 mW | 36.25 mW (clock 3.65 mW) |
| Static IR drop (estimate) | 0.86% | 0.86% | 0.86% |
| Detailed routing, wall | 8,090 s, 21 passes | | 5,403 s, 9 passes |
| Flow from synthesis to the ECO's GDS, wall | 9,182 s | 8,212 s | 6,842 s |
| Floorplan check on the final database | fails (1 cell in a pin channel) | fails (the same cell) | passes |
| Sign-off | SIGNOFF PASS | not signed off | SIGNOFF PASS and own scripts pass on run 24; a clean rebuild (run 25) misses the clock skew of `make figures`, mended in release 1.2.2 |

The capture mode's crossing exceptions, measured on run 24's routed database with the flow's extraction
(`make crossing-hold`): with them, hold at the 48 core endpoints is +33.5 ps at FF and +76.1 ps at SS;
dropped, as a capture edge of both clocks would need, all 48 miss, by up to 123.7 ps at FF and 189.7 ps
at SS. The patterns therefore pulse one clock per capture cycle (integration notes, section Scan).

Open:

- 88 more endpoints fall under the unchanged 21 exceptions than in run 21 (14,188 against 14,100), with
  16 more timed endpoints. The clock gates' SE pins now in the scan-enable exceptions are among them, but
  the endpoints were not identified one by one. The record was renewed for them.
- A clean rebuild of release 1.2.1 (run 25, a clean checkout at 598fdd5 with an empty `build/`) reached a
  global-route database equal to run 24's, but its detailed routing differed, and `make figures` failed
  the `core_clk` skew at SS (90.7 ps against 85). Release 1.2.2 mends the cause in the ECO stage.

## Release 1.2

Release 1.2 adds STATUS[2] SATURATED, a sticky flag that a saturating write-back of any lane sets and a
write of 1 clears, and CONFIG[31:24] REVISION = 1 (interface specification, sections Register map and
Saturation flag), as a metal-only change of release 1.1's routed database: 28 spare cells of 12 clusters
connected by new wires, every cell, place, the fill, the clock tree and the pins as they were. Its RTL is
422a532. Release 1.2 is commit 05fcbeb, at which the release run's `--release` sign-off ran; its flow,
change lists and sign-off configuration are those of 67b41ac, and the commits between changed only
records and the scan flush's failing cases.

![Release 1.2's change, run 21](runs/vbr_engine_metal.png)

Run 21's routed change (`make metal-image` at 05fcbeb): the used spares and the change's nets highlighted, the supply
grid above M7 hidden.

Run 21 is the release run. A clean checkout with an empty `build/` ran `make eco` at 17d2580, which gave
databases byte-identical to run 16's (release 1.1), so release 1.1's figures below are the start's. At
8aa693f, whose base-flow inputs are the same, `make signoff` in that checkout ran the change, the synthesis
of release 1.2's RTL and sign-off, with the testbench as it was before the edges run's lane trials.
Sign-off passed every check but three pending rows, which no longer had anything under them and were
removed, and the record. At 67b41ac (the lane trials in, the rows out) a whole run with `--record` then
ended in
SIGNOFF PASS (29 checks, none open) and renewed `runs/signoff.csv`, `make handoff` built the views from it,
and `signoff run signoff/vbr_engine.toml --release` at 05fcbeb ended in SIGNOFF PASS, 30 checks passed and
none open (lock 2 of 2, record 20 of 20, `frozen` 11 of 11), in `func`, `shift` and `capture` at SS, TT and
FF. The project's own floorplan check failed on run 21 (below), so release 1.2 is not signed off. Records:
`runs/release_1_2.rst`, `runs/runs.rst`.

| Figure (sign-off unless named) | Release 1.1 (run 16) | Release 1.2 (run 21) |
|---|---|---|
| Placed cells | 48,870 | 48,870 (0 added, removed, resized or moved, `frozen`) |
| Spare gates and flops used, free (`make figures`) | 0, 504 | 28, 476 |
| Nets routed again | | 65 (47 joined by the change list, 12 spare tie nets that lost inputs, 6 in its way) |
| Wire | 471,883 um | 472,546 um (the 65 nets: 557 um before, 1,220 um after) |
| Layers changed | | M1 to M7 and V1 to V6 (13 masks); V7 to M9 unchanged (`frozen`) |
| Setup, SS, `func` / `shift` / `capture` | +46.2 / +899.2 / +899.2 ps | +46.3 / +899.1 / +899.1 ps (new paths +205.4 ps) |
| Hold, FF, `func` / `shift` / `capture` | +9.5 ps in each | +9.5 ps in each (new paths +20.4 ps) |
| Power on the workload at TT (estimate) | 36.11 mW | 36.11 mW |
| Change stage, wall | | 361 s at 8 threads, one attempt (439 s with its report and GDS) |
| Build, wall | 9,182 s (flow to the ECO's GDS) | 8,212 s to the ECO's GDS, then 439 s for the change and 111 s for release 1.2's synthesis |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS from the command; not signed off, since `make check-floorplan-change` fails (1 cell in a pin channel, in `signoff/pending` until release 1.2.1) |

The four used spare flops (`spare_grid_37_dff`, `spare_grid_30_dff`, `spare_grid_48_dff`, the lane
registers, and `spare_reg_port_65_dff`, the flag) are functional flops without scan and stay out of the
chains. Scan patterns therefore do not test stuck-at faults on them or on the gates between the lane
registers and the flag (the lane merge, the repeaters, the hold, clear and reset terms); the flag's
functional test covers them (integration notes, section Spare cells).

Closed in this work: the specification and interface specification of the flag and the revision, with
the review's findings T1 to T11 (`doc/design_review.rst`), the model and `status.hex` of every case, the
testbench's checks of the flag and of CONFIG, the RTL, the change list and its stage with `[frozen]`
passing against release 1.1's database, equivalence and the RTL check against release 1.2's RTL, the
used spares in the floorplan check, the scan flush and the figures, and the records of release 1.1's
clock skew (`runs/clock_skew.rst`) and the figures check. The edges run also takes each lane's saturated
write-back alone between a timed clear and a timed read, at rows that the model gives, which catches the
hand-made mutant of lane 1's register stuck at 0 (`runs/mutants.rst`). New wires keep corner spacing to
the held ones: the router checks it against obstructions but not against special wires, so the stage
holds the 46 release 1.1 nets of `flow/spare_change.obstruct` as obstructions (`runs/release_1_2.rst`).

Open:

- `make check-floorplan-change` fails on run 21, and `make signoff` with it: the clock gate
  `u_angle_unit.u_clock_gate.u_icg` sits in the pin channel of `g_table[3]`'s SRAM. It is release 1.1's
  placement (the check passes on the placed database and fails from the tree's database on), which a
  metal-only change cannot move. The miss stood in `signoff/pending` until release 1.2.1, whose new
  layout keeps the channels free. The scan flush and `make figures` passed on run 21 when run alone.
- Run 22, a first clean build with the channels kept through the tree, passed the floorplan check after
  the tree and global routing, but its detailed routing stalled at the register file's clock gates and
  was stopped after 11 passes (160 markers, 3 h 20 min; `runs/release_1_2.rst`). Release 1.2.1 adds the
  clock-cell padding.
- In `frozen` (release 1.2's configuration), sign-off reads `layers` as the layers that must not change, so the configuration lists V7,
  M8, V8 and M9 and the 13 changed masks are given here and in the record, not in `layers`.
- 4 more endpoints fall under the unchanged 21 exceptions (14,100 against 14,096), with 12 more timed
  endpoints; the record was renewed for them.

## Release 1.1

Release 1.1 is commit 067a71b (its flow and constraints are those of 09e31a0). It is a new layout of the same
RTL, outline, limits and testbench: the scan chains restitched in clock-tree order after the tree
(`flow/scripts/scan_restitch.tcl`), a hold margin of 12 ps sized from the gap between the flow and
sign-off (`scripts/hold_gap`), the SRAM clocks aimed 125 ps before the register mean, a global-route layer
plan with more reserve on M2 and M3 (`flow/scripts/route_plan.tcl`), 84 clusters of spare cells
(`flow/scripts/spare_cells.tcl`), and an ECO step that moves the clock buffers over late registers to the
faster Vt (`flow/scripts/eco.tcl`). Release 1.0.1 stays buildable from commit 727530c.

Its release run is run 16. `make signoff` from a clean checkout at b54f997 with an empty `build/` (8
threads) built the flow to the ECO's GDS; its whole sign-off run failed two checks: the record (cell area
and wire moved more than 2%) and the port skew of `core_clk` at SS (56.4 ps for 55.6, ten shaft-port
registers on one late leaf). The ECO step was added at 72bf2c1; in the same build the ECO stage ran again
(nine clock buffers to SLVT; latest port register 36.4 ps after the mean), and a whole run with `--record`
ended in SIGNOFF PASS (28 checks passed, none open) and renewed `runs/signoff.csv`. `make signoff-own`
(scan flush, figures, four-state, tester-mode check) passed on that database, `make handoff` at dfd29d4,
and `signoff run signoff/vbr_engine.toml --release` at 09e31a0, whose flow inputs equal b54f997's apart
from the ECO script: SIGNOFF PASS, 29 checks passed and none open (lock 3 of 3, record 20 of 20), in
`func`, `shift` and `capture` at SS, TT and FF. The block is signed off at release 1.1. Records: `runs/scan_order.rst` (hold), `runs/routing_time.rst` (detailed routing),
`runs/spare_cells.rst`, `runs/release.rst` (section Run 16), `runs/runs.rst`.

| Figure (sign-off unless named) | Release 1.0.1 (run 14) | Release 1.1 (run 16) |
|---|---|---|
| Placed cells | 51,762 | 48,870, of which 588 spare cells (48,282 without) |
| Hold buffers (`make hold-buffers`) | 4,578 (8.8% of the cells) | 935 (1.9%) |
| Loads of the hold buffers: SI, D, logic, SRAM | 3,057, 108, 505, 1 | 64, 125, 686, 5 |
| Spare cells | none | 84 clusters, 504 gates and flops and 84 tie cells (1.20%) |
| Cell area | 7,032.0 um2 | 6,865.9 um2 |
| Power on the workload at TT (estimate) | 35.87 mW, 12.52 mW without the SRAMs | 36.11 mW, 12.76 mW without the SRAMs (clock 3.61 mW) |
| Setup, `func` SS | +41.0 ps | +46.2 ps |
| Hold, FF (`func`, `shift`, `capture`) | +12.9, +5.3, +12.9 ps | +9.5, +9.5, +9.5 ps |
| Clock skew, `core_clk` SS (`make figures`) | 51.1 ps | 77.4 ps (limit 85) |
| Port skew, `core_clk` SS | 22.5 ps | 36.4 ps (limit 55.6) |
| Wire | 457,746 um | 471,883 um |
| Detailed routing, wall | 11,816 s at 8 threads (run 13), 7,384 s at 12 | 8,090 s at 8 threads, 21 passes |
| Flow from synthesis to the ECO's GDS, wall | 13,476 s at 8 threads (run 13) | 9,182 s at 8 threads (`make stage-times`) |

Aims of release 1.1:

- Hold buffers at most a third of release 1.0's, hold met in every mode and corner: **met** (935, 20.4%).
- Spare cells about 1% of the cells, through equivalence, LVS, scan and the cell ceiling: **met**; the
  spare flops stay out of the chains (no scan check needs them), `make figures` counts and lists them.
- Detailed routing under an hour at 8 threads with no marker left: **not met** (2 h 15 min). The tail of
  passes sits on the register file's 32 clock gates and their root buffers, in one 4 x 6 um spot. Attempts
  on record in `runs/routing_time.rst`: the layer plan (runs 15 and 16: fewer markers, same processor
  time), a placement density of 0.55 (13% and 22% fewer markers after passes 1 and 2, 6% less processor
  time), and padding of the clock cells (run 17, a clean rebuild at 0e3ba9e: detailed routing in 75 min
  and 10 passes, the flow in 1 h 37 min, but sign-off missed hold in `shift` by 12.7 ps at FF, `scan_en`
  into a register-file clock gate's SE, so it is not in the release). The first three passes route every
  net and cost 41 to 44 minutes at 8 threads in every run.
- `make signoff` from a clean checkout under 2 h 30 min: **not met** (the flow alone 2 h 33 min in run 16;
  1 h 37 min in run 17).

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

All figures are from release 1.2.2's run (run 28, `make signoff` from a clean checkout) unless the row
says otherwise. Earlier releases' are in their sections and in `runs/release.rst`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | at most 900 cycles a step, 2 machines a lane | 888 cycles, 2 machines a lane | sign-off, bench `+test=workload` |
| Latency without contention | at most 80 cycles | 48 cycles | sign-off, bench `+test=latency` |
| Setup at SS, 5% OCV | no negative slack | +38.1 ps (`func`, SS) | sign-off |
| Hold at SS and FF | no negative slack | `shift` and `capture` +8.6 ps at FF (an input port, `shaft_in_data[7]`), `func` +11.6 ps; at least +18.1 ps (TT) and +24.8 ps (SS) in every mode | sign-off |
| Slew, capacitance | within the Liberty limits at every corner | no pin over | sign-off |
| Clock-pin slew | at most 60 ps at TT | 34.4 ps | sign-off |
| Accumulate loop at SS, no exception | met | +190.8 ps worst lane, no exception | `make figures` |
| SLVT share | at most 25% of cells | 6.8% | `make figures` |
| Cells | about 50,000 placed | 49,092 placed (581 of them spare cells), 45,248 after synthesis | sign-off |
| Starting utilization | 54% | 54.2% of the L-shaped core from synthesis in run 10, 58.0% after routing | runs 10 and 28 |
| Die area | at most 22,538.8 um2 (frozen outline) | 22,539 um2 bounding box | sign-off |
| Clock skew, `core_clk` | at most 85 ps (specification, Timing budgets) | 68.5 ps at SS, 64.4 ps at FF; mean insertion 350.9 ps at SS | `make figures` |
| Port registers around the mean | sign-off's port skew | 38.4 ps at SS in `func` (limit 55.6) | sign-off |
| Signal layers | M1 to M7, M8 and M9 for power | routed on M2 to M7, 490,298 um, no router marker | sign-off |
| Static IR drop | within 3% per rail, shared with the chip grid | 0.86% VDD, 0.79% VSS (estimate: SRAM power from Liberty and the specification's figures) | sign-off |
| Power | | 36.3 mW on the workload at TT (estimate, same reason) | sign-off |
| DRC, LVS | no error beyond a stock block's | pass; LVS by trace (the kit has no LVS deck) | sign-off |
| Bench, coverage, mutants | pass | pass: 16 of 16 items, lines 100%, branches 99.5%, mutants 30 of 30 and 17 of 20 | sign-off |
| Scan | full scan, 8 chains | 5,171 flops on 8 chains in clock-tree order, flushed on the final netlist | `make scan-flush` |
| Scan modes timed | every scan flop clocked in shift and capture | `shift` and `capture` at SS, TT and FF with no unconstrained endpoint; shift setup +860.0 ps (SS) | sign-off, `make check-modes` |
| Record | figures within 2% of `runs/signoff.csv` | renewed by run 24's whole run with `--record`; run 28's whole run compares with it, 20 of 20 | sign-off |
| Hand-off views | each passes its own check | HANDOFF PASS: inputs, netlist, LEF, Liberty at SS, TT and FF (-5.6 to +7.0 ps of sign-off's port slacks, tolerance 10 ps); each check fails on its spoiled copy; built from run 26b, whose final database equals run 28's | `make handoff` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS in `func`, `shift` and `capture` at SS, TT and FF, in run 28's `make signoff` from a clean checkout, and `signoff run --release` at a8986c6 on run 28's build: 29 passed, none open (lock 2 of 2, record 20 of 20) | sign-off, `--release` |

The release has four exit criteria. Sign-off passes on the block. The accumulate loop meets setup at SS
with OCV and no timing exception. The SLVT share is at most 25% of the cells. The sustained workload shows
two machines per lane in each step of at most 900 cycles. Run 28, the layout of release 1.2.2, meets all
four with SIGNOFF PASS, +190.8 ps on the accumulate loop, an SLVT share of 6.8% and 888 cycles a step.

The block is flat, so there is no hierarchy to time across and no partition of its own to sign off.

Checks that are skipped or limited:

- `fakeram7_128x64` and `fakeram_256x64` have no layout in the kit. The GDS merge takes them as empty
  cells, so DRC and LVS see their LEF pins only.
- The SRAMs have typical-only timing views, used at every corner with a 10% derate, so every figure on a
  path through an SRAM, and the power and IR drop, are estimates.
- Capture at speed (launch on capture at 900 MHz) is not timed: the `capture` mode is stuck-at capture
  at the tester's 100 MHz, with one clock pulsed per capture cycle (integration notes, section Scan).
  Pulsing both would miss hold at the 48 core flops behind the register port's request by up to
  123.7 ps at FF (run 28's routed database with the flow's extraction, `make crossing-hold`; run 24's read the same).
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
database, the hand-off views with their checks (`make handoff`), the integration notes, the release
runs of releases 1.0, 1.0.1, 1.1, 1.2.1 and 1.2.2, and the routing hot spot at the register file's clock gates
(detailed routing 1 h 30 min at 8 threads in run 24, against 2 h 15 min in run 16).

Open, none of them a target: capture at speed is not timed; the saturation unit negates an SRAM offset ahead of its capture register, so that read path
leans on the early SRAM clock rather than on a register before use (specification, Memories); three mutants survive, each argued unobservable in
`runs/mutants.rst`.

RTL changes after the freeze at a1f98f9:

| Commit | Change | Reason |
|---|---|---|
| c3b5287 | STAGING, the high half of a 64-bit register-port write, has no reset and keeps its content across both resets | review case S5 in `doc/design_review.rst`: a write held across a core reset wrote {wdata, 0} |
| 422a532 | STATUS[2] SATURATED (sticky, write one to clear, set by a saturating write-back of any lane through a register per lane on the free clock) and CONFIG[31:24] REVISION = 1 | release 1.2: the host could not tell that a step wrote back a value that did not fit; built as a metal-only change of release 1.1 (review cases T1 to T11), laid out in full in release 1.2.1 |

## Building and testing

The test command, which `.ci/run` calls:

    make ci

It runs the testbench, coverage, the mutation check and the flow through placement, then the floorplan
check (and its failing case), the tester modes' stage check (`make check-modes`, and its failing case)
and `signoff run --early` on the placed database.

`make signoff` runs outside CI (2 h 11 min at 8 threads in run 28 to the end of the whole sign-off run, the
flow alone 1 h 51 min). It
builds everything from a clean checkout to the final GDS: the flow (`make synth`, `floorplan`, `place`,
`cts`, `grt`, `route`, `final`, `eco`, each saving its database under `build/flow`) lays out the RTL of
`rtl/`, and the ECO stage evens the clock branches by Vt on the routed database.
Then it runs `signoff run` over every group and the three modes, and runs the project's own scripts on
the final netlist: `make check-floorplan-final` (the floorplan check on the final database, SRAM pin
channels among its rules), `make scan-flush` (scan shift flush of every chain), `make figures` (SLVT
share, cell count, utilization in the L, clock skew and insertion, the accumulate loop without
exceptions, the spare cells), `make four-state` (Icarus, no control output unknown after reset) and
`make check-modes` (the `shift` and `capture` constraints on the final database). Each of these own
checks also runs a failing case of its own. `make handoff` then builds the hand-off views from the final
database and sign-off's run into `build/handoff/` (about 17 minutes at 4 threads), each with its check
and a failing case. The tree and global-route stages end with the floorplan check on their databases.
Other targets: `make hold-buffers` (hold buffers and their loads by class), `make crossing-hold`
(capture-mode hold at the register port's crossing endpoints, with the two crossing hold exceptions kept
and dropped), `make place-report`, `make layout-image`, `make routed-image`, `make bench`, `make mutants`,
`make coverage`. Release 1.2's metal-only change of release 1.1's layout (`make metal`, `make
check-floorplan-change`, `make metal-image`, and the base flow on release 1.1's patched RTL) is built at
commit 05fcbeb.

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
