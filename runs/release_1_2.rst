Release 1.2: STATUS.SATURATED as a metal-only change (runs 18 to 20)
====================================================================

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
change's runs. No clean rebuild of release 1.2 from an empty ``build/`` to its sign-off was completed.

The change
----------

The RTL change (422a532) is 31 lines in three files: a register per lane on the free clock,
``write_saturated <= writeback_due & overflow``, and in the register port the flag
``saturated <= !rst && (|lane_saturated || (saturated && !saturated_clear))``, the STATUS read of bit 2
and CONFIG's revision byte. ``scripts/match_nets`` found, by random simulation of release 1.1's netlist
against each term's function, the nets that carry ``writeback_due`` and ``overflow`` of each lane, the
register port's decodes, ``we_q``, ``wdata_q[2]`` and the two resets. ``flow/spare_change.list`` connects
28 spare cells of 12 clusters to them (4 flops and 24 gates; integration notes, section Spare cells).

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
- The router does not hold new wires to corner spacing against the held special shapes: sign-off found 41
  pairs (M2.S.6 and M3.S.6) in run 20b. The 40 held nets of those pairs joined the reroute list (run 20c),
  which then did not converge: each of three attempts named one more held net in the way, and the
  fourth was stopped unfinished.
  Holding fewer nets (only those near the change) or checking corner spacing against the held shapes in
  the stage are the next tries. The committed reroute list is run 20b's again, so that ``make signoff``
  ends in sign-off, and the pairs stand in ``signoff/pending``.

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

Figures of run 20b (sign-off):

=============================================  ================================================
Figure                                          Run 20b
=============================================  ================================================
cells added, removed, resized, moved            0, 0, 0, 0 (frozen)
nets rerouted                                   65 (frozen)
wire added by the change                        1,217 um on the 65 nets; total 472,544 um
layers changed                                  M1 to M7 and V1 to V6 (13 masks); V7, M8, V8, M9
                                                held by frozen
new paths, setup at SS                          +205.5 ps (lane 2 register), flag +442.0 ps
new paths, hold at FF                           +20.4 ps (lane 0 register), flag +76.7 ps
block setup, ``func`` SS                        +47.0 ps
block hold, FF, each of the three modes          +9.5 ps in each
power at TT (estimate)                          36.11 mW
change stage, wall                              308 s at 8 threads
=============================================  ================================================

The worst new setup path runs from a lane's accumulator through the rounding increment and ``overflow``
into the lane register; the worst new hold path is the same start into lane 0's register, whose clock
is on the free tree and arrives before the lane's gated clock.

``vbr_engine_metal.png`` (``make metal-image``) shows the change from a trial of the stage at d53f361 on
run 16's database: the used spares and the change's nets highlighted, the supply grid above M7 hidden. That
trial predates the second lane 1 repeater (grid 28) and the corrected reset nets, so two short nets
differ from run 20b's.
