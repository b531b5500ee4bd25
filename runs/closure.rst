Closure of run 10's misses
==========================

Run 10 passed sign-off only after an ECO of 83 Vt swaps and stayed open on slew and clock-pin slew. Each
class of miss was fixed at its cause in the flow, and run 12 took the fixes from synthesis to GDS in one
pass (RTL and flow at commit 0125b6f). Run 11 was the same flow stopped after global routing three times,
while the clock-sink pass was found and mended. The figures below are sign-off's on run 12 eco (a whole
``signoff run`` with ``--record``) unless a line says otherwise. The ECO stage found no path under its
10 ps margin and swapped no cell, so run 12 eco is the routed database as the flow left it.

Slew and capacitance
--------------------

Run 10's sign-off found 139 pins over the 320 ps slew limit at SS, all on long nets that the flow had
seen within the limit::

    fail slew/func/SS: 139 pins over; worst place8071/A 0.4245 ns (at most 0.32), _49065_/B2 0.4238 ns

The flow's wire estimates were 15 to 29% low on the capacitance of long nets after global routing and
up to 78% low at placement (``parasitics.rst``). ``scripts/fit_wire_rc`` now fits each layer's and via's
RC to sign-off's extraction, every stage sources the result (``flow/scripts/wire_rc.tcl``), and every
repair of slew and load keeps 20% below the limits (``SLEW_MARGIN``, ``CAP_MARGIN``), which covers the
largest remaining estimate error of 1.22. The flow SDC also limits fanout to 16, so that the crossbar's
one-hot select terms, each with 32 loads, are buffered.

Run 12: ``electrical`` passes at every corner in both modes, with no pin over the slew or capacitance
limit, before any ECO.

Scan outputs
------------

Five ``scan_out`` ports were driven by the last flop of their chain, whose output also feeds logic::

    fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], ...

``scan_stitch.tcl`` now puts a ``BUFx2`` between the last flop and each of the eight ``scan_out`` pins,
placed at the pin, in the same step that stitches the chains. The ``scan_in`` ports drive only the first
flop's scan input, and sign-off's port-buffer check does not ask for a buffer there.

Run 12: the port-buffer item passes.

Clock-pin slew
--------------

One flop stood 46 um from its leaf buffer, and its clock pin saw 67.4 ps at TT against 60 ps::

    fail slew/func/TT: 67.383 ps (at most 60), g_lane[0].u_lane.p[31]$_DFF_P_/CLK; 1 of 5167 pins over

The builder had chosen leaf clusters of 10 sinks within 50 um. The tree now uses clusters of at most 12
sinks within 25 um (``CTS_CLUSTER_SIZE``, ``CTS_CLUSTER_DIAMETER``), and ``clock_sinks.tcl`` runs after
the tree's repair and again before global routing. It moves every register or clock-gate clock pin more
than 20 um from its driver onto a nearer leaf of the same branch, depth and sink kind, or onto a copy of
its driver placed beside it. Two faults of its first version showed in run 11 and are mended:

- It moved eight flops onto leaves of the clock gates' tree, which the builder balances earlier, and hold
  after repair fell to -82.6 ps. A sink now moves only between leaves at the same depth that drive the
  same kind of sink.
- The builder's delay buffers drive clock gates directly, up to 79 um away, and one gate's pin saw 101.7
  ps at TT. Tighter clusters on the gates' tree did not help (they raised the mean insertion to 404.6 ps),
  so that change was dropped, and the pass now treats sinks on any tree buffer.

``make figures`` reports the worst clock-pin slew of registers and clock gates at SS, TT and FF and fails
over 60 ps at TT.

Run 12: the pass moved 75 sinks and added 43 leaves after the tree, and none before global routing.
``clocks`` passes. ``make figures`` on the final database reads 34.2 ps at TT (worst of 5,207 register
and gate clock pins), ``core_clk`` skew 51.1 ps at SS and 45.6 ps at FF, and a mean insertion of 326.3
ps at SS.

Setup and hold
--------------

In run 10 the flow's last repair read +0.7 ps of setup and +10.0 ps of hold, and sign-off read -26.8 ps
and +2.3 ps on the same database. The repair after the tree and after global routing now keeps 25 ps of
setup and 20 ps of hold in reserve at both corners (``SETUP_SLACK_MARGIN``, ``HOLD_SLACK_MARGIN``).

=========================  ===================  ===================
Figure                     Run 10 (before ECO)   Run 12 eco
=========================  ===================  ===================
setup, ``func``, SS        -26.8 ps             +41.0 ps
hold, FF                   +2.3 ps              +12.9 ps
hold, SS                   +18.2 ps             +24.8 ps
hold buffers               not counted          4,578
cells placed               47,211               51,762
=========================  ===================  ===================

The worst setup path of run 12 runs from a sequencer row register into the state SRAM's inputs (+41.0
ps), which the earlier SRAM clocks shortened. The worst hold path at FF runs from a network input entry
into a register-file word (+12.9 ps). The margins cost hold buffers: 3,695 after the tree and 883 after
global routing.

SRAM read into the saturation unit
----------------------------------

The worst path of run 10 eco (+10.5 ps) ran from table 1's read data through the saturation unit's
offset negation. Its SRAM clock arrived 20 ps after the register mean, although the tree stage had aimed
30 ps before it, while every path into the table SRAMs had 230 ps or more at SS. The SRAM clocks now aim
100 ps before the register mean (``VBR_SRAM_CLOCK_LEAD``), which moves slack from the SRAM inputs to
the read paths. We did not register the read data ahead of the negation, which the plan calls for (an
SRAM read captured in a register before use), since that changes the schedule and the latency figure.

Run 12: the SRAM clocks arrive 274.5 to 364.7 ps at SS after global routing against a register mean of
382.2 ps, and no read path out of the tables is among the worst paths. The read paths still rest on the
SRAMs' typical-only views with a 10% derate, so their slack is an estimate.

Drivers without parasitics
--------------------------

``make figures`` reported 433 drivers without parasitics on run 10. All are the tree builder's dummy
loads (``clkload*``), whose outputs connect to no net, so nothing is timed without its wire. Every one of
the 47,356 nets of run 10 is annotated in full. The figures script now counts only drivers of nets with a
wire or a load, lists the others apart, and fails on any driver of a routed net without parasitics.

Run 12: ``unannotated_drivers`` is 0.

Runtime
-------

From ``scripts/stage_times`` on run 12 (8 threads, this machine), in seconds:

==================  ======
Stage               Time
==================  ======
synthesis           171
floorplan           58
placement           357
clock tree          235
global route        330
detailed route      10,441
fill, final, GDS    90
ECO, report, GDS    67
total               11,749
==================  ======

Detailed routing took 2 h 54 min in 13 passes (run 10: 2 h 40 min in 19), so the flow from synthesis to the
ECO's GDS takes 3 h 15 min, and a whole ``signoff run`` about 15 min more. The hot spot of run 10's last
markers (x = 96 to 108 um, y = 51 to 60 um, the crossbar's AND-OR muxes) was not relieved. The cells there
stand at 50% density with 226 OAI22x1 and 138 OA22x2, so the demand is wires, not cells. Padding on those
masters or a routability-driven placement from global routing are the next things to try.

Worst paths of run 12 eco
-------------------------

From sign-off's timing reports, with extracted parasitics and 5% derates.

====================  ==========  ============================================================================
Mode, corner, check   Slack (ps)  Path
====================  ==========  ============================================================================
func, SS, setup       +41.0       ``u_sequencer.row[108]`` to the state SRAM's inputs (SRAM view typical only)
func, FF, hold        +12.9       ``u_net_in.entry[49]`` to ``u_regfile.g_word[20].value[8]``
func, SS, hold        +24.8       ``u_net_in.voltage_c[27]`` to ``g_lane[0].u_lane.valid_sum``
shift, SS, setup      +893.9      ``u_cfg_bridge.held_wdata[14]`` to ``u_reg_port.wdata_q[14]`` (crossing bound)
shift, FF, hold       +12.9       same as ``func`` at FF
====================  ==========  ============================================================================

Own scripts on run 12 eco
-------------------------

All pass: ``make figures`` (every key, figures above), ``make scan-flush`` (all eight chains of the final
netlist), ``make four-state``, and ``make shift-timing`` with the flow's SPEF (hold +9.1 ps at FF, +24.8 ps
at SS; setup +893.9 ps at SS). Each also ran its failing cases. They were run one by one on the database,
not as one ``make signoff``: the flow ran in a fresh build folder as ``make eco``, and the whole sign-off
run was started by hand with ``--record``.
