Clock tree with the stock settings
==================================

Run 6 tried the stock ORFS clock-tree stage on the placed database of run 5, to see what the next stage
faces. It was stopped during hold repair, so it has no final figures. The tree builder found one register
tree and one macro tree for ``core_clk`` and a tree for every gated clock (each lane, each of the 32
register-file words, and the angle, saturation and refactor units)::

  [INFO CTS-0011]  Clock net "core_clk" for macros has 46 sinks.
  [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 1843 sinks.
  [INFO CTS-0010]  Clock net "u_saturation_unit.gated_clk" has 199 sinks.
  [INFO CTS-0010]  Clock net "u_regfile.g_word\[9\].gated_clk" has 32 sinks.

Repair after the tree then met 107 setup misses and 7,196 hold misses, the worst on a scan input::

  [INFO RSZ-0094] Found 107 endpoints with setup violations.
  [WARNING RSZ-0062] Unable to repair all setup violations.
  [INFO RSZ-0046] Found 7196 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% | -475.205 | -939596.562 | u_net_in.entry[4]$_DFFE_PP_/SI

After 7,700 iterations the worst hold slack was still -401.9 ps, and we stopped the run.

The flow's SDC leaves ``scan_en`` free, so every scan hop is timed for hold, including hops between flops on
different gated branches and hops from the scan input ports. We have not yet read the paths, so the causes
below are the ones to check first, not findings:

- The stock stage does not source the SDC again after the tree with ``::clock_tree_built`` set, so the port
  delays still count from an ideal clock while the registers see the full insertion delay.
- The SRAM clock pins sit on their own macro tree, which the tree builder balances apart from the
  registers.
- The chains are stitched by location without regard to the gated branches, so a hop can go from a late
  branch to an early one.

The next run builds the tree from a plan (SRAM clock pins on the register tree, wire and buffer settings for
ASAP7, the SDC sourced again after the tree, timing repair after it), then reads the worst hold paths before
any repair.
