=========================================
Sweetbriar-VBR engine integration notes
=========================================

The Sweetbriar-VBR engine is one flat hard macro in ASAP7: an L-shaped block of 183.87 x 122.58 um with
its north-east corner notched for the shaft model. It talks to three neighbours. The network solver sits
off the west edge, the shaft model in the notch, and the host with its register port, the clocks, the
resets and the test controls off the south edge. The block has one supply pair, two asynchronous clocks
and two active-low resets, and it holds every port in a flop of its own.

These notes give the top level what it needs to place, power, clock and time the block. Each figure
names the run it comes from. The present figures are from run 10 eco, the timing ECO on the routed
database of run 10 (RTL commit a1f98f9), and they will be replaced by those of the next run. The block
is not signed off yet (section Estimates and open checks).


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

The table lists the 431 signal ports of run 10 eco by bus. A position is the pin centre along its edge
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
positions from the database of run 10 eco):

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

=====  ============================================  ========================
Rail   Block, from its M9 pins (run 10 eco)          Left for the chip grid
=====  ============================================  ========================
VDD    0.87%, 6.07 mV, worst at the parameter SRAM   2.13%, 14.9 mV
VSS    0.80%, 5.59 mV, worst at the parameter SRAM   2.20%, 15.4 mV
=====  ============================================  ========================

The analysis is static, at TT, with the activity of the workload run (36.5 mW in all, about 52 mA).
The SRAMs count their Liberty power on that run plus the specification's figures (1.5 mW for each 256x64
and 1.0 mW for each 128x64), 23.4 mW of the total. Both the drop and the current are
therefore estimates.


Clocks
======

``core_clk`` (1.111 ns) clocks the whole block except the host side of the register port, which runs on
``cfg_clk`` (5.0 ns). The two are asynchronous, and the block needs no phase relation between them.
Both pins are on the south edge on M7, ``cfg_clk`` at x = 11.472 um and ``core_clk`` at x = 42.832 um.
Each feeds a tree of LVT buffers inside the block. ``core_clk`` also reaches 40 clock gates and the six
SRAM clock pins, each SRAM through a buffer of its own. Both clocks are constrained with a 50% duty
cycle, and the least pulse-width slack is +468 ps at SS (run 10 eco).

Insertion delay is the clock arrival at the sink clock pins with extracted parasitics, with the clock pin
driven by a ``BUFx2_ASAP7_75t_R`` as in the constraints. SS and FF come from ``make figures`` and TT
from sign-off, both on run 10 eco.

==========================  ======  =========  =========================  =========
Sinks                       Corner  Count      Min, mean, max (ps)        Skew (ps)
==========================  ======  =========  =========================  =========
``core_clk`` registers      SS      5,027      309.3, 329.9, 362.8        53.5
``core_clk`` registers      TT      5,027      mean 240.1
``core_clk`` registers      FF      5,027      177.7, 189.8, 212.3        34.6
``core_clk`` clock gates    SS      40         161.9, 239.7, 262.7
``core_clk`` clock gates    FF      40         90.2, 135.4, 148.6
``core_clk`` SRAM clocks    SS      6          282.0, 315.8, 338.7
``core_clk`` SRAM clocks    FF      6          166.7, 190.5, 213.5
``cfg_clk`` registers       SS      140        85.5, 87.3, 89.1           3.6
``cfg_clk`` registers       TT      140        mean 62.7
``cfg_clk`` registers       FF      140        47.0, 48.8, 51.0           4.0
==========================  ======  =========  =========================  =========

Every port budget below counts from the mean arrival at the block's registers, not from the clock pin. That
mean is the latency that the top level balances against: 329.9 ps (SS), 240.1 ps (TT) and 189.8 ps (FF) for
``core_clk``, and 87.3, 62.7 and 48.8 ps for ``cfg_clk``. The top-level tree should bring the clock to each
neighbour's port flops at the same time as it reaches the block's registers, which means reaching the
block's clock pin earlier by that latency. Any difference comes straight off the budget of one direction (a
neighbour clocked late uses up the block's input budget and adds to its output budget by the same amount).
The port registers of ``core_clk`` arrive within 16.6 ps of the mean at SS, 13.2 ps at TT and 12.1 ps at FF,
against the 30 ps that the specification allows them (run 10 eco, sign-off).


Port budgets
============

The budgets are set in ``constraints/vbr_engine.func.sdc`` as input and output delays from the mean
register arrival of the port's clock. Every input is driven by a ``BUFx2_ASAP7_75t_R`` in the
constraints, and every output drives 10 fF, the shaft outputs 5 fF. The specification, section Timing
budgets, derives what each budget leaves inside the block. The slack columns are sign-off's figures in
the ``func`` mode for run 10 eco, setup at SS and hold at FF.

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
     - +25.6 (1)
     - +20.4
   * - network outputs: ``net_in_ready``, ``net_out_valid``, ``net_out_data``
     - core_clk
     - 500, 0
     - network solver
     - +340.9
     - +54.8
   * - shaft inputs: ``shaft_in_valid``, ``shaft_in_data``, ``shaft_out_ready``
     - core_clk
     - 390, 0
     - shaft model
     - +104.0 (2)
     - +17.5
   * - shaft outputs: ``shaft_in_ready``, ``shaft_out_valid``, ``shaft_out_data``
     - core_clk
     - 390, 0
     - shaft model
     - +327.7
     - +36.1
   * - register inputs: ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - cfg_clk
     - 2000, 0
     - host
     - +2731
     - +10.1
   * - register outputs: ``reg_ack``, ``reg_rdata``
     - cfg_clk
     - 2000, 0
     - host
     - +2582
     - +53.5
   * - scan inputs: ``scan_in``
     - chain's clock
     - 500, 0 (chains 0 to 6), 2000, 0 (chain 7)
     - tester
     - +348.7
     - +13.6
   * - scan outputs: ``scan_out``
     - chain's clock
     - 500, 0 (chains 0 to 6), 2000, 0 (chain 7)
     - tester
     - +363.2
     - +60.0

(1) ``net_out_ready`` into the write enables of the network output queue. (2) ``shaft_out_ready`` into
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
check. ``scan_en`` and ``scan_mode`` are static in each mode and are held by case analysis. Every other
port belongs to the one clock of the table, and the only crossings between the two clocks are the
register port's, inside the block. The top level must drive and take each port in the domain of its own
clock.

In shift mode the scan ports have 2.0 ns against the clock of their chain, and the functional ports keep
their functional budgets (``constraints/vbr_engine.shift.sdc``).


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
STAGING has no reset and holds no defined value after power-up until it is written. Note that run 10
eco is built from RTL a1f98f9, in which a core reset still clears STAGING. The change to keep it (RTL
commit c3b5287) reaches the hand-off views with the next run.

In shift mode the synchronizers are bypassed and the reset pins reach the flops directly. The tester
must change them only while both clocks are stopped.


Scan
====

Every flop is a scan flop, on eight chains stitched by location. Chains 0 to 6 hold the ``core_clk``
flops and chain 7 the ``cfg_clk`` flops, so no chain changes clock. Chain k runs from ``scan_in[k]`` to
``scan_out[k]``, and both ends of every chain lie near the south edge. The lengths are from the scan flush
of the netlist of run 10 eco.

=====  ============  ======  =========
Chain  Clock         Flops   Inverted
=====  ============  ======  =========
0      ``core_clk``  717     yes
1      ``core_clk``  720     no
2      ``core_clk``  719     yes
3      ``core_clk``  717     yes
4      ``core_clk``  718     no
5      ``core_clk``  718     no
6      ``core_clk``  718     no
7      ``cfg_clk``   140     no
=====  ============  ======  =========

The kit's scan flop has only an inverted output, and each hop of a chain starts from it. A chain with
an odd number of inversions, counted by the scan flush over the flops and any inverters between them,
is marked inverted. It returns at ``scan_out`` the complement of the stream shifted into ``scan_in``,
and the test patterns must allow for it.

Shift runs both clocks at 10 ns (100 MHz) from the tester, with ``scan_en`` and ``scan_mode`` high.
``scan_en`` selects the scan input of every flop and opens every clock gate. ``scan_mode`` bypasses the
reset synchronizers. In functional operation both pins must be held low. The specification, section
Modes, gives both modes.


Estimates and open checks
=========================

The last whole sign-off on the block (run 10 eco) ends in SIGNOFF OPEN. These figures rest on an
estimate:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Estimate
   * - SRAM timing
     - The kit gives ``fakeram_256x64`` and ``fakeram7_128x64`` a typical view only. It is used at every
       corner with a 10% derate. The worst setup path of the block (+10.5 ps at SS) starts at an SRAM read.
   * - SRAM power
     - Liberty power on the workload plus the specification's 1.5 mW and 1.0 mW per macro, 23.4 mW of the
       36.5 mW. The power and the IR drop are estimates.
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
     - A capture cycle (``scan_mode`` high, ``scan_en`` low) is neither constrained nor timed.
   * - Cold corner
     - The kit has its slow corner at 100 C only. Cells that are slower at low temperature are not checked.
   * - Supply
     - IR drop is static. No dynamic drop was analysed.
   * - Current RTL
     - The database of run 10 eco predates RTL commit c3b5287 (STAGING kept across resets), so its
       netlist is not the current RTL until the next run.
   * - Record
     - The figures that sign-off wrote to ``runs/signoff.csv`` have not been compared with a later run.

These checks fail and stand in ``signoff/pending``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Miss (run 10 eco)
   * - Slew
     - 139 pins on long data nets over the 320 ps limit at SS, worst 424.5 ps.
   * - Scan outputs
     - ``scan_out[0]``, ``[1]``, ``[2]``, ``[6]`` and ``[7]`` are driven by the last flop of their chain,
       which also feeds logic, with no buffer at the port.
   * - Clock-pin slew
     - 67.4 ps at TT against 60 ps at ``g_lane[0].u_lane.p[31]``, a flop 46 um from its leaf buffer.


Hand-off views
==============

``make handoff`` builds the views from the final database of the ECO into ``build/handoff/``. None of
them is committed. A flat top-level analysis reads the kit's own cell and SRAM views beside them.

============  ==========================================================================================
View          Contents
============  ==========================================================================================
GDS           the merged layout as sign-off checked it, with the SRAMs as empty cells
LEF           an abstract with the L outline and the notch, every signal pin at its place and layer, the
              M9 straps as supply pins, and obstructions over the block
Liberty       timing models of the ``func`` mode at SS, TT and FF, with the extracted parasitics
Netlist       the final Verilog netlist, and a second one without fill, tap and decap cells
SPEF          sign-off's extracted parasitics, one file per corner
SDC           ``vbr_engine.func.sdc`` and ``vbr_engine.shift.sdc``, with the clocks, the port budgets and
              every exception with its reason
============  ==========================================================================================

The Liberty models hold neither the shift mode nor the paths between the two clocks. The SDCs take
``at_mean_arrival`` from the ``sdc.tcl`` of the installed ``signoff`` command, which ties each port delay
to the mean register arrival. A top-level flow without that file can write ``-clock core_clk`` or
``-clock cfg_clk`` in its place and add the latency of section Clocks.
