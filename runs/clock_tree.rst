Clock trees from a plan
=======================

Runs 7 to 10 replaced the stock tree stage of run 6 with our own plan (``flow/scripts/cts_plan.tcl`` and
``cts_finish.tcl``). Before the tree the six SRAM clock pins come off ``core_clk`` and clock wires are
estimated on M5. After the tree each SRAM is clocked from the register tree, the flow SDC is sourced again
with ``::clock_tree_built`` set, so that the port budgets count from the registers' mean arrival, and setup
and hold are repaired at SS and FF together with a 10 ps hold margin.

Run 7: SRAMs on the nearest leaf
--------------------------------

Re-sourcing the SDC cured the hold misses of run 6. Before repair there were 1,355 hold endpoints, worst
-72.8 ps, against 7,196 and -475 ps in run 6, and repair closed them with 1,769 buffers::

  [INFO RSZ-0046] Found 1355 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1769 hold buffers.
  worst slack max 17.19
  worst slack min 9.46

Hanging each SRAM clock pin straight on the nearest leaf of the free ``core_clk`` tree was not good enough.
No leaf stands near the pins, which sit at the foot of the macros, so the leaf nets grew by 16 to 72 um. The
far table reached 424 ps with a 142 ps slew at its clock pin, and its read path into the saturation unit
became the worst path (+17.2 ps)::

    15   45.80   36.95   44.76  363.00 ^ clkbuf_leaf_117_core_clk_regs/Y (BUFx12_ASAP7_75t_L)
                142.17   60.96  423.96 ^ g_table[0].u_sram.u_macro/clk (fakeram_256x64)

The builder still made a separate tree for the 40 clock gates (``Clock net "core_clk" for macros has 40
sinks``). It balances them early (157 to 274 ps at SS) so that the gated registers land with the free ones.

Global routing of run 7 ended with 27 overflows in single cells, beside the notch corner and at the west
corners of the SRAM row, on M2 to M6 (``GRT-0116``). M5 to M7 were only 8 to 31% used. From run 8 on,
``route_plan.tcl`` keeps less in reserve on M4 to M7 (0.15 against the platform's 0.25), and global
routing ends with no overflow at 31.7% use.

Runs 8 to 10: a buffer for each SRAM
------------------------------------

Each SRAM clock pin now gets a ``BUFx8`` of its own, fed from an inner net of the register tree, whose
arrival brings the SRAM to about 30 ps before the register mean. An early SRAM clock gives its read paths
time, and its write inputs have ample setup.

Run 8 put the buffer beside the macro and fed it from level-1 nets 54 to 131 um away. The long wires loaded
those nets and widened the register skew to 63 ps at global route. Run 9 placed the buffer at the nearest
cell of the chosen net, so that the buffer drives the long wire, but it counted the wire too lightly and
took a net near the root 153 um away. We stopped it after the tree. Run 10 counts each micron of new wire as a
picosecond off the target, and picked nets 29 to 84 um from the pins.

=======================================  =========  =========  =========
Figure                                   Run 7      Run 8      Run 10
=======================================  =========  =========  =========
hold endpoints before repair             1,355      not read   not read
hold buffers, tree stage                 1,769      1,760      1,617
setup WNS after the tree's repair (ps)   +17.2      +32.3      +19.3
hold WNS after the tree's repair (ps)    +9.5       +10.0      +9.6
global route overflow                    27         0          0
setup WNS after route repair (ps)        failed     +4.1       +0.7
hold buffers, global route stage         failed     139        175
register skew at SS, global route (ps)   not run    63.4       44.2
register skew at FF, global route (ps)   not run    not read   30.8
mean insertion at SS (ps)                343.6      355.8      348.4
SRAM insertion at SS (ps)                up to 424  not read   305 to 379
accumulate loop at SS (ps)               +131.5     +96.6      +100.1
=======================================  =========  =========  =========

Skew, insertion and the accumulate loop are from ``make figures`` on the tree database (run 7) and on the
global-route database (runs 8 and 10), with parasitics estimated from placement and global routing. Run 10
is the one that went on to detailed routing. We stopped run 8 in its first detailed-routing pass, since run
10 differs only in the SRAM clock wires.

The shift timing check (``make shift-timing``) on the global-route database of run 8, with placement
parasitics, failed hold at FF by 18.5 ps on the address pins of a sine table (from the saturation unit's
machine register), where the wire to the SRAM clock buffer does not shrink at FF as the cells do. The flow's
repair at global route had met hold there with global-route parasitics. It has to be read again on the final
netlist with extracted parasitics.
