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

Run 16
------

Run 16 (commit b54f997, 8 threads, from a clean checkout) is run 15 with the SRAM clocks aimed 125 ps
before the register mean. Its global route is run 15's within 0.2% on every layer, with no overflow.
Detailed routing ran 21 passes and 2 h 15 min (8,090 s for the stage), to no marker:

====  =======  =====  =========  ====  =======  =====  =========
Pass  Markers  Wall   Processor  Pass  Markers  Wall   Processor
====  =======  =====  =========  ====  =======  =====  =========
1     24,673   12.5   95.7       8     131      7.9    9.8
2     7,319    16.8   129.7      9     64       5.5    5.5
3     6,684    13.3   102.3      10    24       9.2    9.3
4     745      12.9   71.6       11    5        5.4    5.5
5     265      10.6   35.5       12    4        4.2    4.2
6     190      9.3    15.4       13    4        4.2    4.2
7     173      10.0   13.3       14    1        10.7   78.5
====  =======  =====  =========  ====  =======  =====  =========

(minutes; passes 15 to 21 held one marker and took 0.3 minutes together). The first four passes took
56 minutes and 399 processor minutes; the other 17 took 77 minutes of wall time for 184 processor
minutes, with one or two threads busy. The tail is one spot. After the sixth pass (``5_route_drc.rpt-5.rpt``)
159 of the 190 markers lie at x 20 to 30, y 30 to 40 um, and 102 of the 190 involve a clock net; after the
ninth, 20 of 24 lie there. Run 15's were the same: after its sixth pass, 140 of 153 markers in a 4 x 6 um
area (x 20 to 24, y 34 to 40), between the register-file words' gated clock nets
(``u_regfile.g_word[N].gated_clk``, 28), their root buffers' nets (``clknet_0_u_regfile.g_word[N].gated_clk``,
40), a supply rail (15) and signal nets.

Cause. Each of the register file's 32 words has its own clock gate, and its 32 flops lie across the whole
file (x 2 to 43, y 11 to 64 um), since placement groups the flops by bit around the read multiplexers. So
every word's gated tree has the same shape: the gate and its root buffer (``BUFx12``) at the file's centre,
and a leaf ``BUFx12`` at the centre of each quadrant. In run 16's global-route database 29 clock gates lie
in the 10 um bin at x 20 to 30, y 30 to 40, with 32 tree buffers beside them, and 59 or 60 tree buffers
in each of the bins at the quadrant centres. Each gate and root buffer brings a clock net on the tree's
double-spacing rule, from its M1 pin up to M4 and above, so the detailed router works the same few
routing windows over and over.

Attempts
--------

Each attempt below was judged at global route and then by detailed routing of its own database (a
scratch build from run 15's floorplan, the flow of b54f997 otherwise).

=====================================  =======================  ==========  ==============  ==========
Attempt                                Markers after passes     Processor,  Routing (wall)  Hold
                                       1, 2, 4, 6               passes 1-2                  buffers
=====================================  =======================  ==========  ==============  ==========
Run 16 (layer plan of run 15)          24,673, 7,319, 745, 190  225 min     133 min, 8 thr  935
Placement density 0.55 (from 0.62)     21,452, 5,693, n/a       212 min     stopped after   796
                                                                            pass 2, 3 thr
Clock gates and tree buffers padded    25,093, 6,904, 646, 56   231 min     93 min, 6 thr   1,076
(18 and 4 sites a side)
=====================================  =======================  ==========  ==============  ==========

- Layer plan (runs 15 and 16): 26% fewer markers after the first pass and 43% fewer after the third than
  run 14, for the same processor time in passes 1 to 3, and the same tail in the register file.
- A lower placement density spreads every bin: the register file's densest bin falls from 68.6% to 59.5%
  of its area, the wire of global routing falls 1.3% and the flow's hold repair puts in 796 buffers (511
  after the tree, 285 after global routing) with setup +29.5 ps and hold met at global route. The first
  two passes leave 13% and 22% fewer markers, but take 6% less processor time: these passes route every
  net, whatever the density. The trial was stopped after its second pass, so its tail is not known.
- Padding of the clock cells (``flow/scripts/clock_padding.tcl``, in every detailed placement from
  placement on) leaves the bulk as it was (passes 1 to 4 within 2% of run 16's processor time) and
  removes the tail: 56 markers after the sixth pass, only 3 of them on a clock net, and no marker after
  the tenth. At 6 threads the stage took 93 minutes for 454 processor minutes, against run 16's 133
  minutes at 8 threads for 583. Global route: no overflow, setup +26.2 ps, hold met with 1,076 hold
  buffers (424 after the tree, 652 after global routing).
- A sparser M5 grid (pitch 4.32 um for 2.16) was judged at global route only: 5% more M3 and 3% more M4
  tracks, but the hold repair after global routing started from -70.6 ps at an SRAM's enable and
  stopped at -13.5 ps (``RSZ-0064``). It was not taken further, and its detailed routing was not run.

The padding is in the flow from commit 0e3ba9e. The bulk is what stays: the first three passes route
every net and took 328 to 355 processor minutes in runs 14 to 16 and the padding trial, which is 41 to 44
minutes at 8 threads even with every thread busy, and pass 4 adds 10 to 13 minutes more.

Run 17 (padding in a full run)
------------------------------

Run 17 is a clean rebuild at 0e3ba9e with the padding. Detailed routing took 4,648 s (77 min) at 8
threads in 10 passes, the flow 1 h 37 min in all (run 16: 2 h 15 min and 2 h 33 min). Its whole sign-off
run failed hold in ``shift`` at SS, TT and FF: ``scan_en`` into ``u_regfile.g_word[22].u_clock_gate.u_icg/SE``,
-12.7 ps at FF, five endpoints. The padding was taken out (09e31a0) and release 1.1 keeps run 16's layout,
so detailed routing under an hour is not met: its best figure is run 17's 77 minutes.

The cause was found later, on run 22's global-route database (commit 4af3f80): the tester constraints'
query of SE pins took register data pins only, and a clock gate's SE pin ends a clock-gating check, so the
gates' SE pins were timed for hold against ``cfg_clk``'s arrival of ``scan_en`` (about 60 ps at FF) while
their clock comes from ``core_clk``'s tree (about 180 ps). The flow constraints except that arrival at
every core pin, so no repair ever saw the path, and how close it came followed where the gates stood:
-4.5 ps at FF on run 22 without padding. The gates' SE pins are now in the query, and against
``core_clk``'s own arrival they meet hold with +171.7 ps there.

Run 24 (padding with the SE-pin query mended)
---------------------------------------------

With the padding back and the clock gates' SE pins in the tester constraints' query, run 24 (release
1.2.1, 8 threads) routed in 5,403 s and 9 passes (26,490, 8,510, 7,440, 653, 125, 13, 1, 1 and 0
markers), and its sign-off met hold in every mode. The first three passes still cost 59 minutes of the
90. The whole record is in ``runs/release_1_2.rst``, section Release 1.2.1.
