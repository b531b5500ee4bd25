Lane count from the first synthesis
===================================

Runs 1 and 3. The first synthesis of the full design with real schedule rows decided the number of lanes.
Both runs used ORFS yosys at the slow corner with ABC at a 1111 ps target, no adder map, and LVT, RVT and
SLVT libraries. Counts are from the synthesis statistics, before the scan swap.

==========================  ================  ==================
Figure                      Four lanes (1)    Three lanes (3)
==========================  ================  ==================
standard cells              53,263            45,178
flops                       5,569             5,167
cell and macro area         10,439 um2        9,410 um2
SLVT share at synthesis     14.9%             15.3%
placed standard cells       52,519 (run 2b)   44,367
==========================  ================  ==================

The plan counted about 50,000 placed cells. With four lanes placement already gave 52,519 cells before the
clock tree, hold repair and the growth that routing brings (10 to 20% on blocks like this one), so the final
database would land near 60,000. Three lanes remove one lane (about 4,800 cells) and a quarter of the operand
crossbar (about 3,000), and the final database should then come to roughly 49,000 to 53,000 cells, the
nearer to the plan. Three lanes still carry two machines each, in 6 slots of 148 cycles (888 of 900 cycles
per step), and the schedule keeps the 48-cycle latency, so nothing in the requirements is given up.

The crossbar is the one large miss against the plan's estimates. It picks 21 destinations of 32 bits from
40 sources and maps to about 11,000 cells with three lanes, against 6,000 planned. The schedule table, held
as logic, takes about 6,500 cells. We set ``LANES`` to 3 in ``rtl/vbr_engine.sv`` and regenerated the test
cases for six machines. The bench passed all runs at both lane counts (896 and 888 cycles per step).

Not checked here: the cell count after the tree and routing, which the next stages will give.
