Detailed routing time (runs 14 and 15)
======================================

Detailed routing took 2 h 54 min in run 12 and 3 h 17 min in run 13 at 8 threads, and 2 h 3 min in run
14 at 12 threads, for 51,762 cells: most of each run. This record reads where its markers are and why,
and changes the global route's layer plan.

What the passes show
--------------------

Run 14's router log, pass by pass, is in ``release.rst`` (section Run 14). The first pass leaves 33,794
markers in 8 minutes; passes 2 to 4 take 9 to 13 minutes each with most of the 12 threads busy, and from
the fifth on, with a few hundred markers and fewer, one to four threads work on the few routing windows
that hold them, for 4 to 16 minutes a pass. The time goes both to the volume of the first passes and to
the tail.

The markers after run 14's sixth pass (``5_route_drc.rpt-5.rpt``, 351 markers): 117 end-of-line
keep-outs, 101 metal spacing, 73 shorts, 30 cut spacing; 121 on M3, 113 on M2, 62 on M4; by 10 um bins,
152 at x 20 to 30, y 30 to 40 um (the register file's words and their gated clock nets), 72 at x 60 to
70, y 50 to 60, and about 75 at x 100 to 120, y 60 to 70 (the crossbar). After the second pass of a
trial with the chains in tree order (a scratch build, the layout of run 14 otherwise, 13,552 markers):
5,471 end-of-line keep-outs, 2,872 metal spacing, 2,674 shorts; 4,550 on M2, 3,789 on M3, 3,093 on M4
(84% on M2 to M4); 10,211 between signal nets and 2,361 between a signal net and a supply rail; spread over
the whole block, the densest 10 um bins holding 300 to 770 each (the register file at x 20 to 30, y 30 to
40, and the crossbar at x 110 to 120, y 60 to 70, first).

Global routing of run 14, after its repair (``GRT-0096``; demand over derated tracks):

=====  ========  ========  =======
Layer  Resource  Demand    Usage
=====  ========  ========  =======
M2     408,071   208,034   51.0%
M3     510,336   207,951   40.8%
M4     452,246   155,457   34.4%
M5     450,047   88,829    19.7%
M6     348,576   98,808    28.4%
M7     365,309   13,892    3.8%
=====  ========  ========  =======

The layer plan of runs 7 to 14 (``route_plan.tcl``) kept 25% of M2 and M3 and 15% of M4 to M7 in
reserve, set low after run 7's 27 overflows at a flat 50%. Global routing therefore packed the pin
layers and left M7 nearly empty, and the detailed router met the crowding on M2 to M4 at every pin.
Cell density itself is even: by 10 um bins of run 14's global-route database, cells fill at most 78% of a
bin and the signal pins reach at most 19 a square micron, with the register file and the lanes
(x 20 to 70 um) and the crossbar (x 110 to 130, y 50 to 70) highest.

The layer plan
--------------

Global routes of the same tree database (a trial with the chains in tree order), demand by layer, and
overflow:

==========================================  =======  =======  =======  =======  =======  ======  ======  ========
Reserve (M2, M3, M4, M5 to M7)              M2       M3       M4       M5       M6       M7      Wire    Overflow
==========================================  =======  =======  =======  =======  =======  ======  ======  ========
0.25, 0.25, 0.15, 0.15 (runs 7 to 14)       204,014  215,025  151,774  90,511   95,845   13,270  543 mm  0
0.45, 0.40, 0.25, 0.10                      158,525  187,544  161,418  129,739  128,133  39,199  569 mm  0
0.40, 0.35, 0.20, 0.20 and 0.10 on M6, M7   168,281  193,295  162,041  105,924  119,637  35,026  553 mm  0
0.55, 0.45, 0.30, 0.05                      123,772  181,911  184,167  182,864  137,558  58,155  613 mm  22
0.50 on every layer                         n/a      n/a      n/a      n/a      n/a      n/a     n/a     no end
==========================================  =======  =======  =======  =======  =======  ======  ======  ========

At 0.50 on every layer, global routing was still removing overflow after 30 extra iterations and
was stopped. The second row moves 22% of M2's demand and 13% of M3's to M5 to M7 for 4.8% more wire with no
overflow, and is the plan from run 15 on.

Run 15
------

Run 15 (commit 44c4c11, 8 threads) is the first full run with this layer plan, and with the chains in
tree order, the 12 ps hold margin and the spare cells. Global routing after its repair:

=====  ========  ========  =======
Layer  Resource  Demand    Usage
=====  ========  ========  =======
M2     292,781   158,402   54.1%
M3     394,999   187,772   47.5%
M4     404,126   161,664   40.0%
M5     459,847   131,376   28.6%
M6     394,629   128,920   32.7%
M7     415,694   40,107    9.7%
=====  ========  ========  =======

Detailed routing, pass by pass, against run 14 (which ran at 12 threads; the processor time compares the
work):

====  ===============  ======================  ===============  ======================
Pass  Run 15 markers   Run 15 wall, processor  Run 14 markers   Run 14 wall, processor
====  ===============  ======================  ===============  ======================
1     24,951           13 min, 96 min          33,794           8 min, 92 min
2     7,787            18 min, 136 min         12,717           13 min, 150 min
3     6,747            16 min, 123 min         11,780           9 min, 104 min
4     680              15 min, 84 min          1,825            12 min, 80 min
5     258              9 min, 31 min           665              10 min, 39 min
6     153              10 min, 14 min          351              9 min, 22 min
====  ===============  ======================  ===============  ======================

The new plan leaves 26% fewer markers after the first pass and 43% fewer after the third, but the
first three passes cost the same processor time (355 against 346 minutes): they route every net, and
the markers do not set their cost. After the second pass (``5_route_drc.rpt-1.rpt``) the 7,787 markers
are 3,008 end-of-line keep-outs, 1,809 metal spacing and 1,279 shorts, 2,196 on M2, 2,002 on M3 and
1,971 on M4, and the densest bins are still the register file (509 at x 20 to 30, y 30 to 40 um) and
the crossbar (361 at x 110 to 120, y 60 to 70).

After six passes, 80 minutes into detailed routing, the seventh pass was running when this record was
written; run 15 stopped with the session, before the end of detailed routing, so its routing time,
sign-off and hold at sign-off are not known. At 8 threads the first four passes alone already took
longer than the hour aimed at, and from the fifth pass on the tail again keeps one or two threads busy.
