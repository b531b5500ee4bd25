=========================================
Sweetbriar-VBR engine integration notes
=========================================

The Sweetbriar-VBR engine is one flat hard macro in ASAP7: an L-shaped block of 183.87 x 122.58 um with
its north-east corner notched for the shaft model. It talks to three neighbours. The network solver sits
off the west edge, the shaft model in the notch, and the host with its register port, the clocks, the
resets and the test controls off the south edge. The block has one supply pair, two asynchronous clocks
and two active-low resets, and it holds every port in a flop of its own.

These notes give the top level what it needs to place, power, clock and time the block. Each figure
names the run it comes from. The layout is run 28's, the release run of release 1.2.2. A clean checkout
with an empty build directory ran ``make signoff`` at commit b159211, which took the flow from synthesis
through the ECO stage, and sign-off passed on the ECO's final database (SIGNOFF PASS). Every table below
is measured on run 28's final database and its sign-off reports. Release 1.2.2 differs from release 1.2.1
only in the ECO stage, which moves four clock-tree cells to another Vt (section Clocks). The RTL is
release 1.2's (commit 422a532), which adds STATUS[2] SATURATED and CONFIG[31:24] REVISION = 1 to the
frozen RTL (commit a1f98f9) and keeps STAGING across resets (commit c3b5287). Releases 1.0 to 1.2 carry
older layouts, and release 1.2 was not signed off. Section Estimates and open checks lists what rests on
an estimate and what was not checked.


Outline and keep-outs
=====================

The die is the polygon below, fixed at RTL freeze, in um with the origin at its south-west corner. The core,
where the block's rows and grid lie, is the same L shrunk by 2.16 um on every side.

==================  ============================================================================
Item                Value (um)
==================  ============================================================================
die polygon         (0, 0) (183.87, 0) (183.87, 79.65) (110.322, 79.65) (110.322, 122.58)
                    (0, 122.58)
bounding box        183.87 x 122.58
notch               73.548 x 42.93, from (110.322, 79.65) to (183.87, 122.58)
core polygon        (2.16, 2.16) (181.71, 2.16) (181.71, 77.49) (108.162, 77.49) (108.162, 120.42)
                    (2.16, 120.42)
==================  ============================================================================

Every corner of the outline lies on the kit's placement grid (rows of 0.27 um, sites of 0.054 um), and
the block can be placed on the top level's own row grid. It is meant to be placed unrotated, with the
notch to the north-east. A mirrored placement mirrors the pin edges with it.

The block owns every layer over its L, from M1 to M9. Signals route on M2 to M7 inside it, the M8
straps of its grid cover the whole L, and the M9 straps are its supply pins. The top level therefore
routes no signal across the block on M1 to M9, and it reaches the grid only on the M9 pins (section
Power). The notch is free of the block on every layer and belongs to the shaft model.

The block needs no halo for its own rules, since every shape other than the signal pins lies at least
2.16 um inside the outline. A row halo of 2 um, the platform's default around macros, is enough for the
top level's cells. Apart from the wires that land on the pins, no top-level cell or wire may enter the
outline.


Pins
====

Each signal pin is a 0.05 x 0.4 um shape on a routing track, reaching 0.4 um into the block from the
edge it sits on. The pins of each edge alternate between two layers from one pin to the next, which puts
neighbouring bits of a bus on different layers. On the vertical edges they are on M4 and M6, which
run horizontally, and on the horizontal edges on M5 and M7, which run vertically, so a top-level wire
reaches every pin straight from outside.

The table lists the 431 signal ports of run 28 by bus. A position is the pin centre along its edge
(y on a vertical edge, x on a horizontal one). Every bus runs from bit 0 at its first position to its
highest bit at its last.

===================  ===  ====  =================  ======  ==================  ======
Port                 Dir  Bits  Edge               Layers  Span (um)           Step
===================  ===  ====  =================  ======  ==================  ======
``net_in_valid``     in   1     west               M4      4.284
``net_in_ready``     out  1     west               M6      4.880
``net_in_data``      in   96    west               M4, M6  5.484 to 61.008     0.585
``net_out_valid``    out  1     west               M4      61.596
``net_out_ready``    in   1     west               M6      62.160
``net_out_data``     out  96    west               M4, M6  62.748 to 118.288   0.585
``shaft_in_valid``   in   1     notch, vertical    M4      83.148
``shaft_in_ready``   out  1     notch, vertical    M6      84.176
``shaft_in_data``    in   32    notch, vertical    M4, M6  85.212 to 117.008   1.026
``shaft_out_valid``  out  1     notch, vertical    M4      118.044
``shaft_out_ready``  in   1     notch, vertical    M6      119.056
``shaft_out_data``   out  96    notch, horizontal  M5, M7  113.676 to 180.496  0.704
``scan_in``          in   8     south              M5, M7  4.188 to 6.864      0.382
``scan_out``         out  8     south              M5, M7  7.260 to 9.936      0.382
``scan_en``          in   1     south              M5      10.332
``scan_mode``        in   1     south              M7      10.704
``cfg_rst_n``        in   1     south              M5      11.052
``cfg_clk``          in   1     south              M7      11.472
``reg_req``          in   1     south              M5      11.820
``reg_we``           in   1     south              M7      12.240
``reg_addr``         in   14    south              M5, M7  12.588 to 17.552    0.382
``reg_wdata``        in   32    south              M5, M7  17.964 to 29.840    0.382
``reg_ack``          out  1     south              M5      30.204
``reg_rdata``        out  32    south              M5, M7  30.608 to 42.444    0.382
``core_clk``         in   1     south              M7      42.832
``core_rst_n``       in   1     south              M5      43.212
===================  ===  ====  =================  ======  ==================  ======

The notch's vertical inner edge is x = 110.322 um and its horizontal inner edge y = 79.65 um. The south
pins lie west of x = 43.4 um, since the SRAM row takes the rest of the south edge. Step is the mean
distance in um between neighbouring pins of the edge, each pin being snapped to its nearest track.

The table is read from the routed database with ``flow/scripts/report_pins.tcl``, which also lists the
supply straps. From the repository root::

    VBR_PINS_DB=build/flow/results/asap7/vbr_engine/eco/6_final.odb \
      openroad -no_init -no_splash -exit flow/scripts/report_pins.tcl

It fails on a port with no pin shape or with a pin off the outline.


Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, which also feeds the six SRAM macros. There is no
power switch and no second domain. It is timed at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
0 C). The grid runs from M1 and M2 rails through M5, M6 and M7 straps up to an M8 and M9 mesh, and the
specification, section Power grid, gives every layer. The two top layers are these (from the grid script,
positions from the database of run 28):

.. list-table::
   :header-rows: 1
   :widths: 8 12 10 10 30 30

   * - Layer
     - Direction
     - Width (um)
     - Pitch per net (um)
     - Centres (um)
     - Extent (um)
   * - M8
     - horizontal
     - 1.6
     - 21.6
     - ``VSS`` at y = 7.56 + 21.6 k and ``VDD`` at y = 10.76 + 21.6 k, k = 0 to 5
     - x = 4.59 to 181.16 (``VSS``) and 5.45 to 178.80 (``VDD``) below the notch, to 102.33 and 103.20
       beside it
   * - M9
     - vertical
     - 1.6
     - 21.6
     - ``VSS`` at x = 7.56 + 21.6 k, k = 0 to 8, and ``VDD`` at x = 10.76 + 21.6 k, k = 0 to 7
     - y = 2.151 to 120.429 west of the notch, to 78.65 under it

Each ``VDD`` strap lies 1.6 um, edge to edge, from the ``VSS`` strap beside it. The M9 straps are the
block's supply pins, 8 for ``VDD`` and 9 for ``VSS``, and the top level must connect every one of them
along its length. The block's own drop below is computed with every M9 pin shape held at the supply over
its whole length. A strap that the chip grid reaches at one end only would add drop that no analysis has
counted. The chip grid can land on the pins with Pad-layer straps through V9 vias, or continue M9 straps
of its own on the same x positions. The pitch of 21.6 um is 80 rows, and the block can be placed to line
up with a chip M9 grid of the same pitch.

Static drops of the levels add up, and the requirements' limit of 3% of the supply per rail holds from
the chip's supply to every cell. The block's share is its measured drop, and the rest is left for the
chip grid up to the M9 pins. With 0.70 V the limit is 21.0 mV.

=====  ====================================================  ========================
Rail   Block, from its M9 pins (run 28, estimate)            Left for the chip grid
=====  ====================================================  ========================
VDD    0.86%, 6.02 mV, worst at the parameter SRAM           2.14%, 15.0 mV
VSS    0.79%, 5.55 mV, worst at the parameter SRAM           2.21%, 15.5 mV
=====  ====================================================  ========================

The analysis is static, at TT, with the activity of the workload run (36.26 mW in all, about 52 mA, run
28's sign-off). The SRAMs count their Liberty power from the kit's typical-only views on that run plus
the specification's figures (1.5 mW for each 256x64 and 1.0 mW for each 128x64), 23.4 mW of the total.
Both the drop and the current are therefore estimates.


Clocks
======

``core_clk`` (1.111 ns) clocks the whole block except the host side of the register port, which runs on
``cfg_clk`` (5.0 ns). The two are asynchronous, and the block needs no phase relation between them.
``cfg_clk`` may stop while no register-port request is open and neither reset pin is low.
Both pins are on the south edge on M7, ``cfg_clk`` at x = 11.472 um and ``core_clk`` at x = 42.832 um.
Each feeds a tree of LVT buffers inside the block, except for four cells of the ``core_clk`` tree that
the ECO stage moved to another Vt to even the branches. On this layout
``clkbuf_0_g_lane[2].u_lane.gated_clk``, ``clkbuf_3_4_0_core_clk_regs`` and ``clkbuf_leaf_6_core_clk``
are SLVT, and ``clock_sink_leaf_5`` is RVT. ``core_clk`` also reaches 40 clock gates and the six SRAM
clock pins, each SRAM through a buffer of its own. Both clocks are constrained with a 50% duty cycle,
and the least pulse-width slack is +468.9 ps at SS (run 28, sign-off).

Insertion delay is the clock arrival at the sink clock pins with extracted parasitics, with the clock pin
driven by a ``BUFx2_ASAP7_75t_R`` as in the constraints, from ``make figures`` on run 28's final
database. The means of the registers equal sign-off's at every corner. The ``core_clk`` registers include
the 83 spare flops (section Spare cells). The SRAM clock rows are estimates, since the kit gives the
SRAMs a typical view only, whose clock pin load is used at every corner.

==========================  ======  =========  =========================  =========
Sinks                       Corner  Count      Min, mean, max (ps)        Skew (ps)
==========================  ======  =========  =========================  =========
``core_clk`` registers      SS      5,114      310.7, 350.9, 379.2        68.5
``core_clk`` registers      TT      5,114      226.9, 257.4, 292.4        65.6
``core_clk`` registers      FF      5,114      179.3, 205.4, 243.6        64.4
``core_clk`` clock gates    SS      40         191.4, 259.9, 293.5
``core_clk`` clock gates    TT      40         139.7, 186.5, 224.7
``core_clk`` clock gates    FF      40         111.1, 146.6, 186.8
``core_clk`` SRAM clocks    SS      6          245.1, 306.8, 340.3
``core_clk`` SRAM clocks    TT      6          174.7, 237.6, 271.5
``core_clk`` SRAM clocks    FF      6          137.6, 199.3, 232.8
``cfg_clk`` registers       SS      140        84.4, 86.2, 87.7           3.2
``cfg_clk`` registers       TT      140        60.1, 61.9, 63.1           3.0
``cfg_clk`` registers       FF      140        46.4, 48.2, 49.3           3.0
==========================  ======  =========  =========================  =========

The SRAM clocks arrive on average 44.1 ps before the registers' mean at SS, 19.8 ps at TT and 6.1 ps at
FF (estimates, as the SRAM rows are). The clock tree aims them early on purpose, which gives the paths
that read an SRAM more of the period (specification, section Clock tree).

Every port budget below counts from the mean arrival at the block's registers, not from the clock pin. That
mean is the latency that the top level balances against: 350.9 ps (SS), 257.4 ps (TT) and 205.4 ps (FF) for
``core_clk``, and 86.2, 61.9 and 48.2 ps for ``cfg_clk`` (run 28). The top-level tree should bring the clock to each
neighbour's port flops at the same time as it reaches the block's registers, which means reaching the
block's clock pin earlier by that latency. Any difference comes straight off the budget of one direction (a
neighbour clocked late uses up the block's input budget and adds to its output budget by the same amount).
The port registers of ``core_clk`` arrive within 38.4 ps of the mean at SS, 30.3 ps at TT and 33.4 ps at FF,
and those of ``cfg_clk`` within 1.6 ps (run 28, sign-off, ``func`` mode). The specification plans for 30 ps (section
Ports), and sign-off allows 5% of the period (55.6 ps and 250 ps).


Port budgets
============

The budgets are set in ``constraints/vbr_engine.func.sdc`` as input and output delays from the mean
register arrival of the port's clock. Every input is driven by a ``BUFx2_ASAP7_75t_R`` in the
constraints, and every output drives 10 fF, the shaft outputs 5 fF. The specification, section Timing
budgets, derives what each budget leaves inside the block. The slack columns are sign-off's figures in
the ``func`` mode for run 28, setup at SS and hold at FF.

.. list-table::
   :header-rows: 1
   :widths: 34 10 12 14 15 15

   * - Ports
     - Clock
     - Max, min (ps)
     - Neighbour
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - network inputs: ``net_in_valid``, ``net_in_data``, ``net_out_ready``
     - core_clk
     - 500, 0
     - network solver
     - +60.0 (1)
     - +17.5
   * - network outputs: ``net_in_ready``, ``net_out_valid``, ``net_out_data``
     - core_clk
     - 500, 0
     - network solver
     - +311.4
     - +39.4
   * - shaft inputs: ``shaft_in_valid``, ``shaft_in_data``, ``shaft_out_ready``
     - core_clk
     - 390, 0
     - shaft model
     - +138.8 (2)
     - +19.2
   * - shaft outputs: ``shaft_in_ready``, ``shaft_out_valid``, ``shaft_out_data``
     - core_clk
     - 390, 0
     - shaft model
     - +284.4
     - +39.3
   * - register inputs: ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - cfg_clk
     - 2000, 0
     - host
     - +2735
     - +11.6
   * - register outputs: ``reg_ack``, ``reg_rdata``
     - cfg_clk
     - 2000, 0
     - host
     - +2670
     - +52.6
   * - scan inputs: ``scan_in``
     - chain's clock
     - 500, 0 (chains 0 to 6), 2000, 0 (chain 7)
     - tester
     - +340.3
     - +14.9
   * - scan outputs: ``scan_out``
     - chain's clock
     - 500, 0 (chains 0 to 6), 2000, 0 (chain 7)
     - tester
     - +267.5
     - +62.4

(1) ``net_out_ready`` into an entry of the network output queue. (2) ``shaft_out_ready`` into
the shaft output register. For inputs, sign-off lists the worst path of each endpoint, so an input
figure is the least slack among endpoints whose worst path starts at that interface. Hold is checked
with a minimum external delay of 0.

Each budget assumes this of the neighbour. Its port flops are clocked at the block's mean register arrival
(section Clocks). On the way in, its clock-to-output, wire and buffers take no more than the maximum
delay, and its data changes no earlier than the clock edge. On the way out, its wire, buffers and setup
take no more than the maximum delay, and it needs the data held for no time after the edge. The network
solver gets 500 ps of the 1111 ps period, which leaves room for wire across the top level. The shaft model
is adjacent, with its ports facing the notch's inner edges, so its 390 ps covers only short wires and its
loads are 5 fF. The host has 2.0 ns of the 5.0 ns ``cfg_clk`` period. ``net_out_ready`` has the least
room, and the network solver must keep that input within its 500 ps.

The reset pins are synchronized inside, and the top level may drive them from either clock or from
neither. Each pin is bounded to 1111 ps to the first synchronizer stage in both domains, with no hold
check. ``scan_mode`` is static in each mode and is held by case analysis, and so is ``scan_en`` in the
``func`` and ``capture`` modes. Every other
port belongs to the one clock of the table, and the only crossings between the two clocks are the
register port's, inside the block. The top level must drive and take each port in the domain of its own
clock.

In the tester modes (``shift`` and ``capture``) the scan ports have 2.0 ns against the clock of their chain,
and the functional ports keep their functional budgets (``constraints/vbr_engine.tester.sdc``). In
``shift``, ``scan_en`` has the same 2.0 ns against each clock and is timed into every SE pin against
that pin's own clock; its arrival for the other clock is bounded to one tester period without clock
latency.


Resets
======

Each domain has its own active-low reset pin, synchronized in both domains and used as a synchronous
reset. Both clocks must therefore run while a reset pin is low. The resets may be asserted in any order
and overlap in any way. The interface specification, section Resets, gives the detail, and the
specification, section Minimum reset length, shows why the length is enough.

=========================  =======================================  =======================================
                           ``core_rst_n``                           ``cfg_rst_n``
=========================  =======================================  =======================================
low for at least           40 ns with both clocks running (36       40 ns with both clocks running (36
                           ``core_clk`` and 8 ``cfg_clk`` cycles)   ``core_clk`` and 8 ``cfg_clk`` cycles)
engine                     stops, a slot in progress is abandoned,  keeps running
                           CTRL and STATUS cleared
streams                    input buffers emptied with ready low,    unaffected
                           output queues emptied with valid low,
                           machine 0 first after the restart
register port              requests wait with no ack                ``reg_ack`` low, a request not yet
                                                                    carried out is dropped
STAGING and memories       kept                                     kept
=========================  =======================================  =======================================

After a core reset the network solver and the shaft model drop what they hold and start again at
machine 0 with the first beat of a step, and the host reloads the machine state before it sets RUN. A
request that the host holds across either reset is carried out once both domains are out of reset.
STAGING has no reset and holds no defined value after power-up until it is written. The hand-off views
are built from RTL that keeps it across both resets (commit c3b5287).

In the tester modes the synchronizers are bypassed and the reset pins reach the flops directly. The
tester must change them only while both clocks are stopped.


Scan
====

Every flop is a scan flop, on eight chains stitched in clock-tree order after the tree (by clock gate, leaf
buffer and place), except the 83 spare flops, which are not scan flops and lie outside the chains (section
Spare cells). The flag of STATUS.SATURATED and its register in each lane are scan flops like the others.
Chains 0 to 6 hold the ``core_clk`` flops and chain 7 the ``cfg_clk`` flops, so no chain changes clock.
Chain k runs from ``scan_in[k]`` to ``scan_out[k]``, and both ends of every chain lie near the south edge.
The lengths are from the scan flush of the final netlist of run 28 (``make scan-flush``), which shifts a
stream through every chain.

=====  ============  ======  =========
Chain  Clock         Flops   Inverted
=====  ============  ======  =========
0      ``core_clk``  719     yes
1      ``core_clk``  719     yes
2      ``core_clk``  719     yes
3      ``core_clk``  718     no
4      ``core_clk``  719     yes
5      ``core_clk``  719     yes
6      ``core_clk``  718     no
7      ``cfg_clk``   140     no
=====  ============  ======  =========

The kit's scan flop has only an inverted output, and each hop of a chain starts from it. A chain with
an odd number of inversions, counted by the scan flush over the flops and any inverters between them,
is marked inverted. It returns at ``scan_out`` the complement of the stream shifted into ``scan_in``,
and the test patterns must allow for it.

Shift runs both clocks at 10 ns (100 MHz) from the tester, with ``scan_en`` and ``scan_mode`` high.
``scan_en`` selects the scan input of every flop and opens every clock gate. ``scan_mode`` bypasses the
reset synchronizers. Stuck-at capture runs at the same 10 ns with ``scan_en`` low and ``scan_mode`` high:
every flop of the pulsed clock takes its data input and every clock gate follows its functional enable. A
capture cycle pulses ``core_clk`` or ``cfg_clk``, never both, and the patterns must keep to that rule. The
capture constraints therefore give the register port's crossing paths no hold relation. With both clocks
pulsed, the 48 core flops that the request bundle and toggle reach would miss hold by up to 123.7 ps at FF
(189.7 ps at SS), since ``core_clk`` reaches its registers well after ``cfg_clk`` reaches its own. The
paths back to the configuration side would meet it (+40.9 ps at FF). These are run 28's figures on its
routed database with the extracted parasitics (``make crossing-hold``).
In functional operation both pins must be held low. The specification, section Modes, gives the three modes.

Sign-off times both tester modes at SS, TT and FF with every scan flop clocked (release 1.2.2, run 28):

=========  ======================  ======================  ======================================
Mode       Setup, SS               Hold, SS / FF           Worst hold endpoint at FF
=========  ======================  ======================  ======================================
shift      +860.0 ps               +24.8 / +8.6 ps         a shaft input register
                                                           (``u_shaft_port.in_entry[39]``, D, from
                                                           ``shaft_in_data[7]``)
capture    +860.0 ps               +24.8 / +8.6 ps         the same input path
=========  ======================  ======================  ======================================

Capture at speed (launch on capture at 900 MHz) is not timed; a transition-fault test needs it first.


Spare cells
===========

The block carries 83 clusters of spare cells for metal-only changes (581 cells, 1.2% of the placed
cells, run 28). Each cluster holds one ``INVx2``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``, ``AOI22x1`` and
``DFFHQNx1`` (all ``_ASAP7_75t_R``) and a ``TIELOx1_ASAP7_75t_R``; every input is tied low on the net
``spare_WHERE_N_low`` and every output is open. The cells are named ``spare_WHERE_N_KIND``. The gates
and tie cells are dont_touch. The flop's clock pin is on ``core_clk`` (a leaf of the tree), its D on the
tie net; it is a plain flop, not a scan flop, and outside the chains. A change reconnects inputs from the
tie net and outputs to the nets it needs, in metal only. All 498 spare gates and flops are free in
release 1.2.2 (``make figures``).

65 clusters lie on a 13 um grid over the L, wherever it is 4 um clear of the SRAMs, in nine rows from
about y = 8.7 um to 112.7 um. 18 lie in rings of 10 um radius around the flops of the units where a late
change is likeliest. Places of the ring clusters in run 28 (um, lower-left corner of the cluster's first
cell, from ``make figures``, which lists all 83):

==================  ==========================================================================
Unit                Clusters
==================  ==========================================================================
register port       65 (40.8, 24.0), 66 (38.3, 17.3), 67 (40.4, 10.0)
configuration       68 (37.0, 4.3), 69 (34.6, 11.3), 70 (27.4, 14.0), 71 (19.9, 11.6), 72 (17.0, 4.6)
bridge
sequencer           73 (68.1, 35.6), 74 (64.2, 42.7), 75 (56.8, 45.4), 76 (50.9, 42.9),
                    77 (48.0, 35.6), 78 (50.1, 28.6), 79 (64.4, 28.6)
saturation unit     80 (115.3, 50.5), 81 (108.1, 54.0), 82 (101.0, 50.5)
==================  ==========================================================================


Estimates and open checks
=========================

The whole sign-off run on run 28 ends in SIGNOFF PASS: every check of the three modes at SS, TT and FF
passed, and nothing stands open. These figures rest on an estimate:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Estimate
   * - SRAM timing
     - The kit gives ``fakeram_256x64`` and ``fakeram7_128x64`` a typical view only. It is used at every
       corner with a 10% derate. The SRAM read and write paths, the SRAM clock insertion and the SRAM
       rows of the clock table rest on these views. The worst setup path of the block (+38.1 ps at SS,
       run 28) runs from the sequencer's ``u_sequencer.row[118]`` to lane 0's ``g_lane[0].u_lane.b[10]``
       and meets no SRAM.
   * - SRAM power
     - Liberty power on the workload plus the specification's 1.5 mW and 1.0 mW per macro, 23.4 mW of the
       36.26 mW (run 28). The power and the IR drop are estimates.
   * - SRAM layout
     - The kit has no layout of either macro. The GDS carries both as empty cells, and DRC and LVS see
       them as their LEF pins. ``fakeram7_128x64`` has no simulation model in the kit, and every simulation
       uses the project's model ``tb/fakeram7_128x64.sv``.
   * - Power activity
     - Activity comes from a simulation without cell delays, which leaves out glitch power.
   * - Parasitics
     - The kit has one set of extraction rules, and the SPEF of the three corners holds the same wires.

These checks did not run, or ran in part:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - What was left out
   * - Antenna
     - The kit has no antenna rules.
   * - LVS
     - The kit has no LVS deck. The GDS's metal and vias were traced to the cell pins, and no device was
       extracted.
   * - DRC
     - The deck ran on 50 of the die's 247 windows.
   * - Equivalence
     - Proved with ``scan_en`` and ``scan_mode`` low only, without the scan outputs. The scan flush of all
       eight chains covers the scan path.
   * - Scan capture
     - Stuck-at capture is timed with one clock pulsed per capture cycle (section Scan). Capture at speed
       is not timed.
   * - Cold corner
     - The kit has its slow corner at 100 C only. Cells that are slower at low temperature are not checked.
   * - Supply
     - IR drop is static. No dynamic drop was analysed.
   * - Flat timing at the top
     - The block was timed alone, not inside a top level. Its least hold slack is +8.6 ps at FF (run 28), and a
       flat analysis of the top must time hold across the block's ports again with its SPEF.

Hand-off views
==============

``make handoff`` builds the views from the final database of the ECO and from sign-off's last whole run
into ``build/handoff/``, in about 16 minutes on four threads. None of them is committed. It first checks
that sign-off's run passed on this very database, GDS and constraints (``scripts/check_handoff_inputs``),
and it stops at the first view whose check fails. ``build/handoff/SHA1SUMS`` lists the views. A flat
top-level analysis reads the kit's own cell and SRAM views beside them.

=============================  ===================================================================
File                           Contents
=============================  ===================================================================
``vbr_engine.gds``             the merged layout as sign-off checked it, with the SRAMs as empty cells
``vbr_engine.lef``             the abstract: L outline, signal pins, M9 supply pins, obstructions
``vbr_engine_SS.lib``, TT, FF  timing models of the ``func`` mode, late arcs
``vbr_engine_SS_early.lib``    the same models with early clock-to-output arcs, for hold
``vbr_engine_final.v``         the final netlist, every instance with its supply connections
``vbr_engine.v``               the integration netlist, without tap, fill and decap cells
``vbr_engine_SS.spef``, TT,    sign-off's extracted parasitics, one file per corner
FF
``vbr_engine.func.sdc``        the block's constraints of each mode: clocks, port budgets, and every
``vbr_engine.shift.sdc``,      exception with its reason. A tester mode reads its own file (case
``vbr_engine.capture.sdc``,    analysis) and then ``vbr_engine.tester.sdc``
``vbr_engine.tester.sdc``
=============================  ===================================================================

Each view has a check, and each check is run once on a spoiled copy from ``tests/cases/`` within the
same target, which must fail with the expected message:

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - View
     - Check
     - Spoiled copy
   * - GDS, SPEF, SDC
     - the database, GDS and the SDCs are the files that sign-off's passing run read, by content
     - a report of a run that read another SDC
   * - LEF
     - OpenROAD reads the abstract back under a top with the netlist's ports. Pin names, directions,
       uses and shapes must equal the database's, each pin must be wired to the netlist port of its name,
       ``SIZE`` must be the die's, each of M1 to M8 must be obstructed over at least 99% of the L with no
       obstruction in the notch, outside the die or over a pin, and the supply pins must be on M9 alone
     - one pin's direction changed
   * - Netlist
     - the integration netlist has the final netlist's ports and every instance of it but the physical
       cells, with the same connections
     - a tap cell left in
   * - Liberty
     - the block's ports timed through the model under a top, against sign-off's port slacks at the
       same corner, within 10 ps
     - one input's setup constraint set to -300 ps

The abstract is written by the project's own script (``flow/scripts/handoff_layout.tcl``), since
OpenROAD's abstract writer obstructs the whole bounding box, the notch included, and covers the M9 pins.
LEF has no outline other than ``SIZE``, and the kit's technology LEF defines no overlap layer, so
``SIZE`` is the 183.87 x 122.58 um bounding box. The L shape is given by the obstructions: M1 to M8 are
obstructed over the L with a clearance of two tracks around each signal pin, and the notch is free on
every layer. A placer that honours only ``SIZE`` would keep the notch empty, and the shaft model is
placed into it by coordinates.

The timing models are written by ``flow/scripts/handoff_liberty.tcl``, one corner in a session of its
own, from the routed database with sign-off's SPEF of that corner and the ``func`` constraints. OpenROAD's
model writer leaves out the timing derates and counts an input's driving cell into every arc of that
input, so the models are written without the driving cells, from the input slews that those cells give,
and every constraint and delay is timed again with the 5% derates and written in its place. A top level
must therefore exempt the block's cell from its own derates, and take the block's drivers from its own
netlist. Each model's comment gives the mean register arrival that the port budgets count from. The late
clock-to-output delays are in the main model and the early ones in the ``_early`` model, which a top
reads for its hold analysis (``read_liberty -min``).

The check times every port through the model under a top that wires each port, with the budgets of the
``func`` SDC moved from the mean register arrival to the clock pin, and compares each port's slack with
sign-off's. Sign-off lists the worst path of each endpoint, so an output's figure there is the port's own.
An input whose endpoint has a worse path from elsewhere has no figure of its own in that list: it is
compared with a flat timing of the block in the session that wrote the model (the same SPEF and
constraints), and that figure must not be better than sign-off's. The tolerance is 10 ps, for the pin
capacitance that the model lumps where sign-off sees the port's wire, and for the interpolation between
the model's loads. On run 28 ``make handoff`` passed and wrote 17 views (the SDCs of three modes and the
tester modes' shared file among them). Every port at SS, TT and FF came within -5.6 to +7.0 ps of its
reference, and 4 input hold figures (2 at SS, 1 at TT and 1 at FF) were compared with the flat timing.
The model reads input hold up to 5.6 ps worse than its reference and output setup up to 4.5 ps worse,
and output hold and input setup up to 5.3 and 7.0 ps better.

The models leave out the ``shift`` and ``capture`` modes, the crossings between the two clocks (inside the block), and the
reset pins, which end only in the bound to their synchronizers (section Port budgets). The SDCs take
``at_mean_arrival`` from the ``sdc.tcl`` of the installed ``signoff`` command, which ties each port delay
to the mean register arrival. A top-level flow without that file can write ``-clock core_clk`` or
``-clock cfg_clk`` in its place and add the latency of section Clocks.
