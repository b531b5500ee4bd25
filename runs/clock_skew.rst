Clock skew of core_clk (runs 14 to 16)
======================================

The skew of the ``core_clk`` registers at SS rose from 51.1 ps in run 14 (release 1.0.1) to 77.4 ps in
run 16 (release 1.1). The specification allows 85 ps. The tree of run 16 is frozen, so this record finds
the sinks that set the figure and the step that moved them, for the next new layout.

Every register clock pin was timed at SS as ``make figures`` times it (the midpoint of the early and late
arrival of the rising edge, clock gates and SRAMs left out), on the tree database and the final databases
of runs 14, 15 and 16. The final databases were read with their extracted SPEF, the tree databases with
the placement estimate. Run 14's databases are those of its clean-checkout build. The method gives run
14's recorded figures (303.9, 326.3 and 355.0 ps) and run 16's (292.6, 333.6 and 369.9 ps) exactly.

The sinks
---------

On run 16's final database, after the ECO:

=========  ==============================================================  ============  =========================
Side       Sinks                                                           Arrival (ps)  Last buffers
=========  ==============================================================  ============  =========================
earliest   the 520 registers of lane 0, under ``g_lane[0].u_lane``'s       292.6 to      ``clock_sink_leaf_0``,
           clock gate, first ``g_level[3].column_in[760]``                 300.8         the gate, three levels
latest     12 ``u_shaft_port`` registers on                                369.5 to      ``clkbuf_4_9__f``,
           ``clkbuf_leaf_125_core_clk_regs``, last ``out_entry[24]``       369.9         ``clkbuf_leaf_125``
=========  ==============================================================  ============  =========================

Sign-off sees the same latest register in its port skew at SS::

    port_skew/func/SS/core_clk  0.036358 ns (at most 0.05555), u_shaft_port.out_entry[24]$_DFFE_PP_/CLK at 0.3699, mean 0.3336

The end of the capture clock path to that register (``report_checks -format full_clock_expanded``, SS,
early derate)::

    46.2 1388.1 ^ clkbuf_4_9__f_core_clk_regs/Y (BUFx12_ASAP7_75t_SL)
    68.6 1456.7 ^ clkbuf_leaf_125_core_clk_regs/Y (BUFx12_ASAP7_75t_SL)
     0.6 1457.3 ^ u_shaft_port.out_entry[24]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)

The leaf stage takes 68.6 ps where a leaf usually takes about 30 ps. The leaf sits at the far end of
``clknet_4_9__leaf_core_clk_regs``, a level-4 net to nine leaves and a dummy load whose pins span 90.3 um
(half perimeter), and its input edge is 126.4 ps at SS after the ECO.

Skew by run and stage
---------------------

==============================  ===========  =========  =================  =====  ========================  =========================
Database                        Parasitics   Registers  Min, max (ps)      Skew   Earliest                  Latest
==============================  ===========  =========  =================  =====  ========================  =========================
run 14, tree                    placement    5,027      329.1, 373.0       43.9   saturation unit (gated)   register tree leaf 114
run 14, after the ECO           extracted    5,027      303.9, 355.0       51.1   ``u_net_out``             refactor unit (gated)
run 15, tree                    placement    5,111      313.5, 387.2       73.7   lane 0 (gated)            lane 1 (gated)
run 16, tree                    placement    5,111      313.5, 387.2       73.7   lane 0 (gated)            lane 1 (gated)
run 16, routed, before the ECO  extracted    5,111      292.6, 390.6       98.1   lane 0 (gated)            ``u_shaft_port``, leaf 125
run 16, after the ECO           extracted    5,111      292.6, 369.9       77.4   lane 0 (gated)            ``u_shaft_port``, leaf 125
==============================  ===========  =========  =================  =====  ========================  =========================

The 5,111 registers of runs 15 and 16 include the 84 spare flops.

Cause
-----

Measured: the skew was already 73.7 ps on the tree of runs 15 and 16 by the placement estimate, against
43.9 ps on run 14's tree. Runs 15 and 16 differ at the tree only in the SRAM clock lead
(``VBR_SRAM_CLOCK_LEAD``, 100 and 125 ps), and their earliest and latest register arrivals agree within
0.1 ps, so the SRAM aim of ``cts_finish.tcl`` did not move the extremes. It does hang table 1's SRAM
buffer on ``delaynet_13_core_clk`` above the whole register tree, but the register tree's root
(``clkbuf_regs_0_core_clk``) comes only 3.2 ps later than in run 14 (143.5 against 140.3 ps).

Measured: the ECO's Vt swaps only pulled the late side in. Before the ECO the latest register arrived at
390.6 ps (skew 98.1 ps). Two of the nine swaps, ``clkbuf_leaf_125`` and ``clkbuf_4_9__f`` to SLVT, took
it to 369.9 ps. The routed wires made the late side: by the placement estimate the input edge of
``clkbuf_leaf_125`` was 50.7 ps, with the extracted wires 131.3 ps before the ECO, and the wire down
``clknet_4_9__leaf`` took 36.9 ps.

Measured: the spare flops are not among the extremes. They arrive at 309.2 to 367.3 ps on the final
database, and the skew without them is still 77.4 ps.

Inferred: the early side comes from the tree that the builder made with the spare flops among its sinks.
Between run 14 and run 15 the flow changed ahead of the tree only by the spare cells (84 more register
sinks and 504 more cells after global placement). The scan restitch runs after the tree and reconnects
SI pins only, so it touches no clock net. In run 16 the builder balanced lane 0's clock gate with a
shorter delay buffer than in run 14 (``delaybuf_11``, 25.2 ps, against ``delaybuf_10``, 39.4 ps, early derate), the gate
clocks 19 ps earlier (196.3 against 215.4 ps at SS), and lane 0's registers arrive about 20 ps earlier
(292.6 to 300.8 ps against 312.6 to 321.4 ps). No tree was built on run 15's placement without the
spare flops, so the share of the spares in that balance is not proven.

Fix in the next layout
----------------------

The tree of release 1.1 stays as it is. In the next new layout:

- The spare flops should join the tree after it is built. Their clock pins stay off ``core_clk`` while the
  builder runs, and ``clock_sinks.tcl`` then hangs each on its nearest register leaf, so that the builder
  balances the same sinks as in run 14.
- No leaf buffer should sit far down an unbuffered net. ``clock_sinks.tcl`` can treat a leaf buffer more
  than ``VBR_CLOCK_SINK_REACH`` from its driver as it treats a far sink. The clock-pin slew limit does not
  catch such a leaf, since the leaf restores the edge (23.4 ps at its output).
- ``make figures`` should run on the global-route database and stop the flow when the skew passes about
  60 ps, before the two hours of detailed routing.

Not checked
-----------

The skew was broken down at SS only. No tree was built without the spare flops, and no trial of the fixes
above was run. The probe script that timed the databases was kept outside the repository.
