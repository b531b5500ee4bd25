Releases 1.2 to 1.2.2: STATUS.SATURATED (runs 18 to 28)
========================================================

Release 1.2 adds the sticky flag STATUS.SATURATED and CONFIG.REVISION = 1 (interface specification,
sections Register map and Saturation flag) to release 1.1's routed database, using spare cells and new
wires only. Every cell, its place, the fill, the clock tree and the pins stay as they were.

The start
---------

Run 18 built release 1.1's layout from a clean checkout at f89e9eb (release 1.1's flow with the ECO step)
with an empty ``build/`` at 8 threads, ``make eco``. Its databases are byte-identical to run 16's, from
synthesis through ``eco/6_final.odb`` (and ``6_final.v`` and ``6_final.def``); its GDS differs only in
the 1,092 bytes of the structures' time stamps. Run 16's sign-off figures are therefore release 1.1's, and
the README's release 1.1 column stands for the start without a difference to mend. The flow took 9,664 s
(2 h 41 min, ``make stage-times``).

From release 1.2 on, ``rtl/`` holds the new RTL, and the base flow synthesizes release 1.1's RTL from a
copy with ``flow/release_1_1.patch`` applied and checked against ``flow/release_1_1.sha1``. Run 19, a
clean checkout at a3179e3 with an empty ``build/``, reproduced run 16 through placement (byte-identical
``3_place.odb``; the synthesized netlist differs only in the source paths of its attributes, and the tree
database in 112 bytes of the same kind) and was stopped in detailed routing to free the cores for the
change's runs. Run 21, the release run, began with ``make eco`` from a clean checkout at 17d2580 with an
empty ``build/`` at 8 threads, and its ``eco/6_final.odb``, ``6_final.v`` and ``6_final.def`` are again
byte-identical to run 16's (8,212 s from the start to the ECO's GDS).

The change
----------

The RTL change (422a532) is 31 lines in three files: a register per lane on the free clock,
``write_saturated <= writeback_due & overflow``, and in the register port the flag
``saturated <= !rst && (|lane_saturated || (saturated && !saturated_clear))``, the STATUS read of bit 2
and CONFIG's revision byte. ``scripts/match_nets`` found, by random simulation of release 1.1's netlist
against each term's function, the nets that carry ``writeback_due`` and ``overflow`` of each lane, the
register port's decodes, ``we_q``, ``wdata_q[2]`` and the two resets. ``flow/spare_change.list`` connects
28 spare cells of 12 clusters to them (4 flops and 24 gates; integration notes, section Spare cells).

The RTL change as ``git show -U0 422a532 -- rtl/`` gives it:

.. code-block:: diff

   diff --git a/rtl/vbr_engine.sv b/rtl/vbr_engine.sv
   --- a/rtl/vbr_engine.sv
   +++ b/rtl/vbr_engine.sv
   @@ -109,0 +110,2 @@ module vbr_engine #(
   +  logic [LANES-1:0] lane_saturated;
   +
   @@ -131 +133,2 @@ module vbr_engine #(
   -    .memory_rdata (memory_rdata)
   +    .memory_rdata (memory_rdata),
   +    .lane_saturated (lane_saturated)
   @@ -397 +400,2 @@ module vbr_engine #(
   -      .remainder (lane_remainder[k])
   +      .remainder (lane_remainder[k]),
   +      .write_saturated (lane_saturated[k])
   diff --git a/rtl/vbr_mac_lane.sv b/rtl/vbr_mac_lane.sv
   --- a/rtl/vbr_mac_lane.sv
   +++ b/rtl/vbr_mac_lane.sv
   @@ -17 +17,2 @@ module vbr_mac_lane (
   -  output logic [31:0] remainder
   +  output logic [31:0] remainder,
   +  output logic        write_saturated
   @@ -439,0 +441,7 @@ module vbr_mac_lane (
   +  // Saturated write-back for STATUS.SATURATED. This one flop runs on the free clock, since on the gated
   +  // clock it would hold its last value once the gate closes. It has no reset and is flushed by the
   +  // second edge of a core reset.
   +  always_ff @(posedge clk) begin
   +    write_saturated <= writeback_due & overflow;
   +  end
   +
   diff --git a/rtl/vbr_reg_port.sv b/rtl/vbr_reg_port.sv
   --- a/rtl/vbr_reg_port.sv
   +++ b/rtl/vbr_reg_port.sv
   @@ -29 +29,3 @@ module vbr_reg_port #(
   -  input  logic [5:0][63:0] memory_rdata
   +  input  logic [5:0][63:0] memory_rdata,
   +
   +  input  logic [LANES-1:0] lane_saturated
   @@ -39,0 +42 @@ module vbr_reg_port #(
   +  localparam logic [7:0] CONFIG_REVISION = 8'd1;
   @@ -62,0 +66,2 @@ module vbr_reg_port #(
   +  logic   saturated;
   +  logic   saturated_clear;
   @@ -169,0 +175,8 @@ module vbr_reg_port #(
   +  // STATUS.SATURATED: sticky, write one to clear, and a set wins over a clear. The configuration reset
   +  // keeps it, so a clear is dropped while that reset is asserted, as the CTRL write is.
   +  assign saturated_clear = state == DECODE && we_q && !cfg_rst && address_q == ADDRESS_STATUS && wdata_q[2];
   +
   +  always_ff @(posedge clk) begin
   +    saturated <= !rst && (|lane_saturated || (saturated && !saturated_clear));
   +  end
   +
   @@ -184,2 +197,2 @@ module vbr_reg_port #(
   -        ADDRESS_STATUS: read_data <= {steps, 14'd0, active, running};
   -        ADDRESS_CONFIG: read_data <= {8'd0, CONFIG_SLOT_CYCLES, CONFIG_MACHINES, CONFIG_LANES};
   +        ADDRESS_STATUS: read_data <= {steps, 13'd0, saturated, active, running};
   +        ADDRESS_CONFIG: read_data <= {CONFIG_REVISION, CONFIG_SLOT_CYCLES, CONFIG_MACHINES, CONFIG_LANES};

===============================  ==============  =================================================
Cluster (place, um)              Cells           Function
===============================  ==============  =================================================
grid 37 (61.0, 73.7)             NAND2 INV flop  lane 0 register
grid 30 (138.9, 60.5)            NAND2 INV flop  lane 1 register
grid 48 (100.1, 87.2)            NAND2 INV flop  lane 2 register
grid 38 (75.0, 73.7)             NAND2           lanes 0 and 2 merged
sequencer 77 (52.4, 43.7)        BUF             repeater, lanes 0 and 2
grid 28 (113.7, 60.5)            BUF             repeater, lane 1
grid 19 (86.8, 47.8)             BUF             repeater, lane 1
grid 5 (34.8, 21.9)              NAND2 NOR2      STATUS decode, CONFIG decode,
                                 AOI22 INV       read data bit 24
configuration bridge 71          NAND2 NOR2      STATUS write of bit 2
(34.2, 11.6)
register port 67 (30.6, 15.7)    AOI22 NOR2 INV  flag kept unless cleared, lanes 0 and 2
register port 66 (33.5, 22.4)    AOI22 NOR2      next flag with lane 1 and the core reset, DECODE read
register port 65 (39.6, 25.7)    flop NOR2       the flag, read data bit 2
                                 AOI22 INV
===============================  ==============  =================================================

The stage (``flow/scripts/spare_change.tcl``, the flow variant ``metal`` after the ECO variant) reconnects
the listed pins, destroys the wires of the 65 touched nets, and routes them with every other net held:
each held net is made special, with its shapes from the start's DEF as special wires, and its own wire is
detached until the routing ends. It then checks that no held wire changed, that no cell was added, moved,
resized or removed, and writes the final database, netlist, SPEF and GDS through the flow's final report.
``make metal-image`` draws the result with the used spares and the change's nets highlighted.

Traps met on the way, each answered in the stage:

- Routing the touched nets with the others unheld (as ``signoff help closing`` describes) ran the router
  over the whole die for 50 minutes at 4 threads, ripped up neighbours and stopped with DRT-1231 on an
  untouched scan input (``g_lane[0].u_lane.carry_high[11]``, SI).
- With the nets held as special nets, ``pin_access`` and the detailed router crashed writing access points
  back (a segmentation fault in ``dbITerm::setAccessPoint``) until the stored access points were cleared.
- The router wrote its own copy of the special shapes over the held nets' wires; they are now detached
  during the routing.
- Some release 1.1 wires lie on pins that the change connects (a spare's output, lane 0's
  ``writeback_due``): six such nets, each named by a marker, are routed again
  (``flow/spare_change.reroute``).
- The router does not hold new wires to corner spacing against special wires. Run 20b's sign-off found 41
  corner-spacing pairs (M2.S.6 and M3.S.6 in the deck), each between a new wire and a held one, almost all
  at a small patch that the router had put at a new wire's end. The router's own check, run on that
  database, finds them, but it found none with the held nets special. Routing the held nets of the pairs
  again (run 20c) did not converge: each of three attempts met one more held net in the way.
- The router does check new wires against obstructions, corner spacing included. The stage now holds the
  nets of ``flow/spare_change.obstruct`` as obstructions of their shapes instead of special wires. Trials
  that held many more nets so were given up: every held net as an obstruction (1.35 million shapes) took
  27 GB for the router's check alone, and the shapes within a routing cell of the change's global-route
  guides (about 300,000) left 16 to 41 markers against obstructions and supply wires at pins and grew
  past 29 GB in the router's later passes, where the memory limit stopped them (run 21's detailed routing
  shared the machine). So the list holds only nets found at a pair: the 40 of run 20b,
  then those that the router's check of the change's region named after each trial of the stage on run
  16's database (five after the first, one after the second, none after the third).
- The router reads the design once, at its first command in a session, so obstructions added after
  ``pin_access`` are not seen, and its check after the routing reports the held nets as they were during
  it. Every check of a trial therefore ran in a new session on the written database.
- A marker on an obstruction names the held net whose shape lies under it, for the reroute list, as a
  marker on a special wire does.

Runs on run 18's database
-------------------------

Runs 20 to 20c are ``make signoff`` at each commit in a checkout whose ``build/`` holds run 18's base and
ECO stages, with their sum files rewritten to that checkout's paths and input files (the RTL copy's
content equals release 1.1's), so that make ran only the change, the synthesis of release 1.2's RTL,
sign-off and the own scripts.

=========  =======  =====================================================================================
Run        Commit   Result
=========  =======  =====================================================================================
20         d53f361  gate simulation, equivalence and the RTL check failed: the reset terms came from the
                    synchronizers' second stages, which hold the inverted reset, so the flag never set.
                    Lane 1's flop drove 347 ps of slew at SS (limit 320). 39 corner-spacing pairs.
20b        ed83168  every check passed but routing (41 corner-spacing pairs) and the DRC deck (13 in its
                    windows): equivalence, RTL, gate simulation, bench, frozen, timing, electrical, power,
                    IR, LVS
20c        e098562  the 40 held nets of those pairs routed again: each of the first three attempts left
                    markers on one more held net (``_23150_``, ``net13569``, ``net10984``); the fourth was
                    stopped unfinished
=========  =======  =====================================================================================

Trials of the corner-spacing fix and run 21
-------------------------------------------

Each trial ran the stage on run 16's database at 8 threads outside ``make``, and then the router's own
check in a new session on eight windows of about 30 x 45 um over the change's region (x 28 to 146 um,
y 6 to 96 um). Markers that name a touched net were counted; the others lie on the windows' edges or
are of kinds that sign-off does not judge.

=========  ================================================  ==============================================
Round      Held as obstructions                              Markers on touched nets (router's check)
=========  ================================================  ==============================================
1          the 40 nets of run 20b's pairs                    6 corner-spacing pairs, 5 more held nets
2          45 nets                                           1 pair, 1 more held net
3          46 nets (``flow/spare_change.obstruct``)          none
=========  ================================================  ==============================================

Run 21 is ``make signoff`` at 8aa693f (the testbench before the edges run's lane trials) in the checkout whose empty ``build/`` had been filled by ``make eco``
(section The start). The stage routed in its first attempt, with no marker, in 361 s. Sign-off passed every
check, and ``routing`` and ``drc`` failed only because their pending rows for the corner-spacing pairs had
nothing left under them. ``record`` failed on the excepted endpoints (14,100 against 14,096). At 67b41ac, with
the lane trials in and the rows removed, ``signoff run signoff/vbr_engine.toml -j 8 --record`` on the same
database ended in SIGNOFF PASS,
29 checks passed and none open, and renewed ``runs/signoff.csv``.

``make handoff`` then built the views from run 21's final database and that run (HANDOFF PASS, the Liberty
views within -6.0 to +7.1 ps of sign-off at SS, TT and FF), and ``signoff run signoff/vbr_engine.toml -j 8 --release`` at
05fcbeb ended in SIGNOFF PASS, 30 checks passed and none open, record 20 of 20.

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 85 s
   PASS  routing      6 of 6 items passed, 371 s
   PASS  drc          3 of 3 items passed, 551 s
   SIGNOFF PASS vbr_engine: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   (--release) PASS  record       20 of 20 items passed, 0 s
   (--release) SIGNOFF PASS vbr_engine: 30 passed; not applicable: antenna, rebuilt, levels, faults

=============================================  =============================  =============================
Figure                                          Run 20b                        Run 21
=============================================  =============================  =============================
cells added, removed, resized, moved            0, 0, 0, 0 (frozen)            0, 0, 0, 0 (frozen)
nets rerouted                                   65 (frozen)                    65 (frozen)
wire of the 65 nets, total wire                 1,217 um; 472,544 um           1,220 um (557 um before);
                                                                               472,546 um
layers changed                                  M1 to M7, V1 to V6             M1 to M7, V1 to V6 (13 masks)
corner-spacing pairs (routing check)            41                             0
new paths, setup at SS                          +205.5 ps (lane 2 register),   +205.4 ps (lane 2 register),
                                                flag +442.0 ps                 flag +443.1 ps
new paths, hold at FF                           +20.4 ps (lane 0 register),    +20.4 ps (lane 0 register),
                                                flag +76.7 ps                  flag +74.9 ps
block setup, ``func`` SS                        +47.0 ps                       +46.3 ps
block hold, FF, each of the three modes         +9.5 ps                        +9.5 ps
power at TT (estimate)                          36.11 mW                       36.11 mW
change stage, wall                              308 s at 8 threads             361 s at 8 threads
=============================================  =============================  =============================

The new paths' hold slack is the same in ``func``, ``shift`` and ``capture`` (the lane registers and the
flag are no scan flops). The worst new setup path runs from a lane's accumulator through the rounding
increment and ``overflow`` into the lane register. The worst new hold path is the same start into lane
0's register, whose clock is on the free tree and arrives before the lane's gated clock.

Run 21's own scripts: the four-state simulation, the tester modes' check, the scan flush (eight chains,
4 used and 80 free spare flops outside them) and ``make figures`` (28 used, 476 free spares; clock skew
77.2 ps) passed. The floorplan check failed on release 1.1's placement: the clock gate
``u_angle_unit.u_clock_gate.u_icg`` sits in the pin channel of ``g_table[3]``'s SRAM, in every database
from the tree's on (it passes on the placed one). A metal-only change cannot move it, so it stays open
for the next new layout. The scan flush's failing cases at first read no change list and failed on the
used spares before their own fault; they now read it.

``vbr_engine_metal.png`` (``make metal-image``) shows run 21's routed change: the used spares and the
change's nets highlighted, the supply grid above M7 hidden.


Run 22: the pin channels kept through the tree
----------------------------------------------

Run 21's own floorplan check failed on a clock gate in ``g_table[3]``'s pin channel, so release 1.2 was
not signed off. Placement keeps the channels free, but it releases their blockages for the repair's pin
buffers, and nothing held them through the tree's legalizations. The flow now blocks the channels for
the tree's legalization, with the cells already in them fixed, and lifts the blockages ahead of the
repair. After the repair's legalization, and again before global routing, any other cell in a channel
is moved above its SRAM and legalized with the channels blocked (``flow/scripts/channels.tcl``). The tree
and global-route stages end with the floorplan check.

Run 22 is a clean build at 8 threads. Synthesis, floorplan and placement ran at 0ce0ae7, and ``make eco``
at 969745d, whose placement inputs are the same. The channel steps found no cell to move, and the check
passed on both databases:

.. code-block:: text

   [INFO FLW-1041] Pin channels blocked for legalization: 6 channels, 153 cells in them fixed
   [INFO FLW-1043] Pin channels released: 6 blockages, 153 cells placed again
   [INFO FLW-1044] Pin channels hold no other cell
   check_floorplan: passed                      (4_cts.odb and 5_1_grt.odb)

================================  =============================================
Stage                             Run 22
================================  =============================================
tree and its repair               2 min 19 s, 471 hold buffers, setup +25.1 ps
global route and its repair       no overflow, 728 hold buffers, setup +27.1 ps,
                                  hold +12.0 ps, 49,135 cells, 572,484 um
================================  =============================================

Detailed routing then stalled where run 16's did, at the register file's clock gates. After the fourth
pass the passes ran on about one core, each 12 to 17 minutes, and 156 of the 186 markers after pass 8
lay in one spot (x 20 to 25 um, y 35 to 40 um):

====  ========  ==========
Pass  Markers   Wall
====  ========  ==========
0     25,117    19 min
1     7,937     27 min
2     6,775     23 min
3     702       20 min
4     286       15 min
5     214       12 min
6     213       13 min
7     212       17 min
8     186       15 min
9     183       16 min
10    160       18 min
====  ========  ==========

Run 16, with the same flow but for the channel steps, had 190 markers after its sixth pass and none after
its 21st (``runs/routing_time.rst``). Run 17's padding of the clock cells cleared the same spot by the
tenth pass but missed hold in ``shift`` at a clock gate's SE pin, and it was taken out of the flow.

The spot is crowded with clock cells. On the global-route database its 25 um2 hold 117 cells covering
23.0 um2 (92%): 35 ``BUFx12`` tree buffers, the 27 ``ICGx1`` clock gates of the register file's words and
their enable logic (20 ``OAI22x1``). The run was stopped after pass 10, so no sign-off of it exists.

Release 1.2.1: release 1.2's RTL laid out again (runs 23 to 25)
-------------------------------------------------------------------

A layout with the channel steps changes every mask, so release 1.2.1 lays out release 1.2's RTL itself
(the flow's synthesis now reads ``rtl/``) and drops the metal change. Two more fixes went in first.

The padding of the clock gates and tree buffers (run 17) came back, after the cause of run 17's miss was
found on run 22's global-route database. The tester constraints collect each domain's SE pins with
``all_registers -data_pins``, which leaves out a clock gate's SE pin, since it ends a clock-gating check.
The gates' SE pins were therefore timed for hold against ``cfg_clk``'s arrival of ``scan_en``, about
120 ps before their own clock, and no repair saw that path, because the flow constraints except it:

.. code-block:: text

   Startpoint: scan_en (input port clocked by cfg_clk)
   Endpoint: u_regfile.g_word[15].u_clock_gate.u_icg (rising clock gating-check end-point clocked by core_clk)
     60.4   u_cfg_bridge.held_wdata[11]$_DFFE_PP_/CLK   (the input delay's reference pin)
    173.7   data arrival time
    178.1   data required time   (clock at the gate 184.7 ps, uncertainty 8.0, hold -14.6)
     -4.5   slack (VIOLATED)     (run 22, global route, FF)

With the gates' SE pins in the query (commit 4af3f80) the worst shift hold on that database is +11.0 ps
and the gates meet ``core_clk``'s own arrival with +171.7 ps.

Run 23 (clean build at 1fa8fa1, 8 threads) passed the floorplan check after the tree and global routing,
but CI's placement at 6 threads failed ``make check-floorplan``: ``_69163_`` (a ``NAND2x1``) stood in
``g_table[3]``'s pin channel. With the padding, the legalization at placement's end moved logic back into a
channel, since placement cleared the channels with them open. Placement now ends with ``vbr_channel_clear``,
which legalizes with the channels blocked (4bdaf16). Run 23 was stopped in detailed routing (27,646
markers after pass 0), and its hot-spot window held 14.0 um2 of cells in 25 um2 with 18 ``BUFx12`` and 14
gates, against run 22's 23.0 um2 with 35 and 27.

Run 24 ran ``make place check-floorplan`` and ``make signoff`` at 4bdaf16 and 8 threads in a fresh clone
whose ``build/`` held run 23's files. The stage sums name the checkout's path, so every stage ran again
from synthesis. Placement's clearance moved six cells out of the channels, and the check passed on the
placed, tree, global-route and final databases.

================================  =============================================
Stage                             Run 24
================================  =============================================
placement                         5,171 scan flops, 6 cells moved out of the pin
                                  channels
tree and its repair               2 min 51 s, 445 hold buffers
global route and its repair       no overflow, 554 hold buffers, setup +27.3 ps,
                                  hold +12.0 ps
detailed route                    5,403 s at 8 threads, 9 passes, no marker
ECO                               0 cells changed (latest port register 35.2 ps
                                  after the mean)
flow to the ECO's GDS             6,842 s (``make stage-times``)
================================  =============================================

====  ========  ====  ========
Pass  Markers   Pass  Markers
====  ========  ====  ========
0     26,490    5     13
1     8,510     6     1
2     7,440     7     1
3     653       8     0
4     125
====  ========  ====  ========

The first whole sign-off run passed every check but the record: wire 490,298 um against run 21's
472,546 (+3.8%, the padding spreads the clock cells) and 14,188 excepted endpoints against 14,100. The
clock gates' SE pins, now excepted for the other clock, are among the 88; the rest were not identified one
by one. A whole run with ``--record`` on the same database ended in SIGNOFF PASS, 28 checks passed and
none open, and renewed ``runs/signoff.csv``. ``make signoff-own`` passed.

======================================  ==============  ==============
Figure (sign-off unless named)          Run 21          Run 24
======================================  ==============  ==============
placed cells                            48,870          49,092
spare gates and flops used, free        28, 476         0, 498
scan flops on the chains                5,167           5,171
wire                                    472,546 um      490,298 um
setup, SS, ``func``                     +46.3 ps        +38.1 ps
setup, SS, ``shift`` and ``capture``    +899.1 ps       +860.0 ps
hold, FF, ``func``                      +9.5 ps         +11.6 ps
hold, FF, ``shift`` and ``capture``     +9.5 ps         +9.5 ps
clock skew, ``core_clk``, SS            77.2 ps         79.8 ps
port skew, ``core_clk``, SS             36.4 ps         41.1 ps
power (estimate)                        36.11 mW        36.25 mW
IR drop, VDD (estimate)                 0.86%           0.86%
floorplan check, final database         fails           passes
======================================  ==============  ==============

Run 21's port skew is run 16's, since the metal change moved no clock pin. The worst setup path of run 24
runs from ``u_sequencer.row[118]`` into lane 0's ``b[10]``. The worst hold of the tester modes is an input
port, ``shaft_in_data[7]`` into ``u_shaft_port.in_entry[39]``. Setup in the tester modes is now set by the
register port's crossing into ``u_reg_port.wdata_q[0]`` (+860.0 ps).

Run 25 is a clean checkout at 598fdd5 (stage inputs equal to 4bdaf16's) with an empty ``build/``, at 8
threads. Its global-route database equals run 24's in every cell, place, master and signal connection;
only the order of the supply nets' pins differs. Its detailed routing differed from the first pass on
(26,422, 8,303, 7,497, 620, 75, 22, 4, 4 and 0 markers, 7,651 s on seven cores shared with other runs),
so the flow repeats exactly up to global routing and not beyond it. Its ``make signoff`` then gave:

==========================================  ==============  ==============
Figure                                      Run 24          Run 25
==========================================  ==============  ==============
whole sign-off run                          SIGNOFF PASS    SIGNOFF PASS, record 20 of 20
                                            (``--record``)  against run 24's
wire                                        490,298 um      490,370 um
setup, SS, ``func``                         +38.1 ps        +39.0 ps
hold, FF, ``shift`` and ``capture``         +9.5 ps         +10.4 ps
clock skew, ``core_clk``, SS (figures)      79.8 ps         90.7 ps, fails
latest register after the mean (ECO)        35.2 ps         44.4 ps
floorplan check, scan flush, four-state,    pass            pass
``make check-modes``
==========================================  ==============  ==============

The latest register is the same in both, ``g_lane[2].u_lane.g_level[3].column_in[961]``, so the routes of
its clock branch set the difference. The ECO stage swaps clock buffers only over branches more than 45 ps
late, and changed nothing in either run. A clean ``make signoff`` at these inputs therefore does not pass
every time: the skew bar leaves about 5 ps to the router's spread.

Capture-mode hold at the register port
--------------------------------------

The tester constraints give the register port's crossing paths no hold relation. The reason they gave,
that the far side waits for the synchronized toggle, holds only in ``func``. In capture every flop takes
D at the capture edge whatever the toggles say. The exceptions now rest on the rule that a capture
cycle pulses one clock, never both (integration notes, section Scan). The mend changes the reason, not
the paths that the exceptions cover, so capture times these endpoints the same before and after it.
``make crossing-hold`` reports them with the exceptions kept, and dropped, which is what a capture
edge of both clocks would have to meet. Run 22's global-route database, parasitics estimated from its
routes:

======  ==================  ========================================  ========================================
Corner  Endpoints           Exceptions kept (before and after)        Exceptions dropped (both clocks)
======  ==================  ========================================  ========================================
FF      48 on ``core_clk``  +38.0 ps at ``address_q[7]``, from its    -141.8 ps at ``address_q[6]``, from
                            own feedback; 1 untimed (the request      ``held_address[6]``; all 48 missed
                            synchronizer's first stage)
FF      33 on ``cfg_clk``   +42.8 ps, 1 untimed                       +42.8 ps, none missed
SS      48 on ``core_clk``  +87.0 ps, 1 untimed                       -223.0 ps at ``u_request_sync.meta``,
                                                                      from ``request_toggle``; all 48 missed
SS      33 on ``cfg_clk``   +97.1 ps, 1 untimed                       +97.1 ps, none missed
======  ==================  ========================================  ========================================

A first try of the script left the clocks ideal and found no miss. It now propagates them.

On run 24's routed database, with the flow's extraction of its final report (``make crossing-hold``):

======  ==================  ========================================  ========================================
Corner  Endpoints           Exceptions kept                           Exceptions dropped (both clocks)
======  ==================  ========================================  ========================================
FF      48 on ``core_clk``  +33.5 ps at ``address_q[5]``; 1 untimed   -123.7 ps at ``u_request_sync.meta``;
                                                                      all 48 missed
FF      33 on ``cfg_clk``   +40.9 ps, 1 untimed                       +40.9 ps, none missed
SS      48 on ``core_clk``  +76.1 ps, 1 untimed                       -189.7 ps at ``u_request_sync.meta``;
                                                                      all 48 missed
SS      33 on ``cfg_clk``   +93.2 ps, 1 untimed                       +93.2 ps, none missed
======  ==================  ========================================  ========================================


Release 1.2.2: the register skew held by the ECO (runs 26 to 28)
-----------------------------------------------------------------

Run 25 showed that nothing in the flow held the ``core_clk`` register skew to the 85 ps of ``make
figures``. Its registers fall into groups by gated branch. Lane 0's gated tree arrived first at SS (about
310 ps, 43 ps before the mean), lane 2's last (up to 394.1 ps, 40.4 ps after it), and one spare flop on a
leaf of its own at 303.5 ps. The ECO stage moved clock buffers only over registers more than 45 ps after
the mean, a figure set for the port skew, so it changed nothing in runs 24 and 25.

The ECO stage now measures the register arrivals at SS as ``make figures`` does (the midpoint of the
early and late arrival, clock gates and SRAMs left out, from ``flow/scripts/clock_insertion.tcl``, which
both read) and aims at 70 ps. Each round takes the registers outside that window and moves the clock cell
nearest the root whose registers all lie on the same side of the mean, a late branch to the next faster
Vt and an early one to the next slower. A swap is taken back if it leaves the worst hold at SS or FF on
the flow constraints below 10 ps and below its value before (1676d32).

Run 26, a clean checkout at 1676d32 with an empty ``build/`` at 8 threads, passed the whole sign-off run
(29 checks) and stopped in ``make scan-flush``::

    Unknown module type: ICGx1_ASAP7_75t_SL

The ECO had moved lane 2's clock gate to SLVT, a cell on the flow's dont-use list (``ICG*``) for which the
flush and four-state simulations have no model. The variant lookup now returns no cell that the dont-use
list holds, for the setup passes too (b159211). Run 26b is run 26's build with b159211's ECO stage, which
ran again alone: SIGNOFF PASS and every own script passed. Run 27, a second clean checkout at 1676d32 at
7 threads, routed differently (26,925 markers after pass 0 against 26,490) and was stopped in its sign-off
run once run 26 had shown the clock gate's cell.

The ECO stage at b159211 on each routed database, with the flow's extraction (run 27's at 1676d32):

===============================  ============================  ===========
Routed database                  ``core_clk`` skew at SS (ps)  Cells moved
===============================  ============================  ===========
run 24 (equal to runs 26, 28)    79.8 to 68.5                  4
run 25                           90.7 to 69.8                  28
run 27 (gate moved, 1676d32)     80.3 to 68.7                  4
===============================  ============================  ===========

On run 24's database three of the four cells lie over late registers and went to SLVT: the root of
lane 2's gated tree (``clkbuf_0_g_lane[2]``), a register-tree buffer (``clkbuf_3_4_0_core_clk_regs``) and
a leaf (``clkbuf_leaf_6_core_clk``). The fourth, the leaf of the earliest register (a spare flop at 303.9
ps, ``clock_sink_leaf_5``), went to RVT. On run 25's the stage went down lane 2's gated tree to most of its leaves and slowed lane 0's root,
and it took back one swap for hold (``clock_sink_leaf_2``). Setup in the flow's view rose from +39.0 to
+47.0 ps there, and the worst hold stayed at +6.2 ps.

Run 28 is the release run of release 1.2.2: a clean checkout at b159211 with an empty ``build/``, 8
threads on 8 cores of its own, ``make signoff``. Its detailed routing repeated run 24's pass for pass, and
its routed database before the ECO equals run 24's byte for byte, as run 26's did. Run 25, whose 8 threads
shared 7 cores with other runs, did not.

================================  =============================================
Stage                             Run 28
================================  =============================================
placement to global route         databases equal to run 24's
detailed route                    5,251 s at 8 threads, 9 passes (26,490 to 0
                                  markers, as run 24), no marker
ECO                               4 cells to another Vt, ``core_clk`` skew at
                                  SS 79.8 to 68.5 ps (flow's extraction)
flow to the ECO's GDS             6,692 s (``make stage-times``)
================================  =============================================

The ECO's final database, DEF and netlist equal run 26b's byte for byte, and its SPEF and GDS differ only
in their time stamps. The whole sign-off run ended in SIGNOFF PASS, 29 checks passed and none open, record
20 of 20 against run 24's, and ``make signoff-own`` passed. ``signoff run --release`` at a8986c6 on the
same build ended in SIGNOFF PASS, 29 checks passed and none open (lock 2 of 2, record 20 of 20).

======================================  ==============  ==============
Figure (sign-off unless named)          Run 24          Run 28
======================================  ==============  ==============
clock skew, ``core_clk``, SS (figures)  79.8 ps         68.5 ps
clock skew, ``core_clk``, FF (figures)  68.0 ps         64.4 ps
mean register insertion, SS             351.8 ps        350.9 ps
port skew, ``core_clk``, ``func``, SS   39.3 ps         38.4 ps
setup, SS, ``func``                     +38.1 ps        +38.1 ps
setup, SS, ``shift`` and ``capture``    +860.0 ps       +860.0 ps
hold, FF, ``func``                      +11.6 ps        +11.6 ps
hold, FF, ``shift`` and ``capture``     +9.5 ps         +8.6 ps
hold, SS, every mode                    +26.3 ps        +24.8 ps
power (estimate)                        36.25 mW        36.26 mW
wire                                    490,298 um      490,298 um
======================================  ==============  ==============

Sign-off's least hold fell from +9.5 to +8.6 ps at FF in ``shift`` and ``capture``, on the same input
path (``shaft_in_data[7]`` to ``u_shaft_port.in_entry[39]``). The input delays count from the mean
register arrival, which fell by 0.8 ps at FF in the early analysis (the reference edge at 192.8 ps in run
24, 192.0 ps in run 28), and the data arrived that much earlier. The capturing register's clock did not
move. The ECO stage checks only the worst hold on the flow constraints (+5.0 ps at FF, another path), so
it did not see this path fall.
