Routing, the first whole sign-off and the ECO
=============================================

Run 10 took the tree of ``clock_tree.rst`` through detailed routing, fill, the final report and the GDS,
then through a whole ``signoff run`` in both modes (run 10, base) and a scripted ECO on the routed database
(run 10, eco).

Detailed routing
----------------

Global routing ended with no overflow at 31.7% use. Detailed routing took 2 h 40 min at 8 threads with a
22.6 GB peak, and converged in 19 passes::

  [INFO DRT-0199]   Number of violations = 36592.
  [INFO DRT-0199]   Number of violations = 15478.
  [INFO DRT-0199]   Number of violations = 2437.
  [INFO DRT-0199]   Number of violations = 25.
  [INFO DRT-0199]   Number of violations = 0.

The last markers, shorts and end-of-line spacing on M2 to M4, sat in one patch at x = 96 to 108 um, y = 51
to 60 um, the dense middle of the crossbar and register file south-west of the notch. The wire comes to
476,359 um (M2 98,794, M3 123,549, M4 113,959, M5 57,878, M6 67,999, M7 14,177) with 722,357 vias, and
nothing is routed on M8 or M9.

The final stage first stopped after it had written the database. The stock report deletes every routing
obstruction before it writes the DEF, and odb refuses to delete the system obstruction that the L-shaped
die makes over the notch::

  [ERROR ODB-1111] You cannot delete a system created obstruction (isSystemReserved).

``final_setup.tcl`` now keeps such obstructions, and the stage wrote the netlist, SPEF and GDS. The GDS merge
takes ``fakeram7_128x64`` as an empty cell (the kit ships no layout for it), so DRC and LVS see that macro
as its LEF pins only.

First whole sign-off (run 10, base)
-----------------------------------

``signoff run signoff/vbr_engine.toml`` ran every group in ``func`` and ``shift`` at SS, TT and FF. Apart
from rows of ``signoff/pending`` that had become stale, it found these misses:

=============  ===========================================================================================
Check          Miss
=============  ===========================================================================================
slack          setup at SS in ``func``: -26.8 ps, 8 endpoints, TNS -91.9 ps, sequencer row to the lane 0
               operand register through the crossbar select (an OR3x1 driving 19 fF)
electrical     slew at SS: 139 pins over the 320 ps Liberty limit, worst 424.5 ps
electrical     port buffers: ``scan_out[0]``, ``[1]``, ``[2]``, ``[6]`` and ``[7]`` are driven by the last flop of
               their chain, whose output also feeds logic
clocks         clock-pin slew at TT: 67.4 ps at ``g_lane[0].u_lane.p[31]``, against 60 ps. The flop stands
               46 um from its leaf buffer
crossings      the register-port handshake and the resets had no ``[[crossing]]`` entries
record         no ``runs/signoff.csv`` yet
=============  ===========================================================================================

Everything else passed: DRC (0 markers outside the 16 rules that stock blocks break too), LVS by trace,
routing and opens, grid, IR drop (0.87% of VDD), power (36.5 mW on the workload window, 23.4 mW of it the
SRAMs' Liberty figures), hold (+2.3 ps at FF), port skew (16.6 ps), equivalence, the RTL match, gate-level
simulation, bench, coverage and mutants.

Our own scripts on the same database: ``make figures`` passes every key (SLVT 6.7%, 47,211 cells, 57.1% of
the L, ``core_clk`` skew 53.5 ps at SS and 34.6 ps at FF, mean insertion 329.9 ps, accumulate loop +121.1
ps with no exception), and ``make scan-flush`` flushes all eight chains of ``6_final.v``.

The ECO (run 10, eco)
---------------------

``flow/scripts/eco.tcl`` works on ``6_final.odb`` with parasitics extracted by the kit's rules, the same
ones sign-off uses. Its own reading before any change matched sign-off's: setup -26.78 ps and TNS -91.85 ps.
It then

- puts a BUFx4 between each ``scan_out`` port and its net,
- gives registers more than 35 um from their leaf clock buffer a clock buffer of their own (four leaf
  nets, one of them the lane 0 leaf of ``p[31]``),
- runs ``repair_design`` and ``repair_timing`` with a 10 ps setup and hold margin,
- legalizes, removes the wires of every net on a changed cell and routes them again.

The first ECO tried to add buffers at the scan outputs and beside four far clock sinks and to route them
incrementally. Its detailed route started over the whole block from fresh guides, with over a million
markers at 30% of the first pass, and we stopped it. The ECO that stands moves cells only to a faster Vt of
the same outline and pins, so no wire moves, and proves that afterwards. On every path short of a 10 ps
setup margin each driving cell goes one Vt faster (RVT to LVT, LVT to SLVT), unless a hold path through it
has less than 25 ps to spare::

  [INFO FLW-0978] Setup pass 1: 83 cells moved to a faster Vt, worst slack 10.5 ps
  [INFO FLW-0970] ECO changed 83 cells within their footprint

A first version also extracted parasitics in its own session, which dropped the router's patch wires from
the database it wrote. Sign-off's trace then found five M2 wires of the database missing from the GDS. The
ECO now reads the final report's SPEF, which a Vt swap leaves valid. A version that also swapped the drivers
of nets over the slew limit broke setup by almost a nanosecond and was dropped.

Whole sign-off after the ECO (run 10, eco)
------------------------------------------

``signoff run`` ended in SIGNOFF OPEN: 26 checks pass, and electrical, clocks and record are open, all
listed in ``signoff/pending``. A second whole run with ``--record`` wrote ``runs/signoff.csv`` (18 figures),
after which the record row left the pending list. Record has not yet been judged against the file, and
electrical and clocks stay open.

=======================================  ===================  ===================
Figure                                   Run 10, base         Run 10, eco
=======================================  ===================  ===================
setup WNS at SS, ``func`` (ps)           -26.8                +10.5
setup TNS at SS (ps)                     -91.9                0
hold WNS, worst corner (ps)              +2.3 (FF)            +2.3 (FF)
slew pins over the limit at SS           139                  139
clock-pin slew at TT (ps)                67.4                 67.4
port skew (ps)                           16.6                 16.6
register skew at SS, FF (ps)             53.5, 34.6           53.5, 34.6
SLVT share                               6.7%                 6.7%
IR drop (estimate)                       0.87%                0.87%
power on the workload (estimate, mW)     36.5                 36.5
DRC and router markers                   0                    0
=======================================  ===================  ===================

The own scripts all pass on the ECO's netlist: the scan flush of all eight chains, ``make figures``, the
four-state simulation, and ``make shift-timing`` with ``scan_en`` free (setup +900.2 ps at SS, hold +18.2 ps
at SS and +2.3 ps at FF, all 5,167 scan flops clocked).

Left open, with their causes:

- Slew. 139 pins on long data nets are over the 320 ps limit at SS, worst 424.5 ps. The flow's repair after
  global routing held them with its own estimates, and only the extracted SS parasitics show them. They
  need buffers, so a routed ECO or the next run.
- Scan outputs. The stitcher ties each chain's last flop straight to its port, and five of those flops
  also feed logic. The stitcher has to put a buffer at each ``scan_out`` in the next run.
- Clock slew. One flop stands 46 um from its leaf buffer in the lane 0 tree and reaches 67.4 ps at TT.
