Release runs
============

Run 13 is the release run of release 1.0, run 14 that of release 1.0.1 and run 16 that of release 1.1
(sections below).

Release run (run 13)
--------------------

Release 1.0 was built in one pass from a clean checkout with an empty ``build/`` folder on this machine:
``make signoff`` at commit 5b9cbb0 (synthesis to the ECO's GDS, the whole ``signoff run`` and the own
scripts), then ``make handoff`` and ``signoff run signoff/vbr_engine.toml --release``, both at commit
e500412. Between those two commits only ``flow/handoff.mk`` and a test case of the hand-off check changed,
neither an input of a flow stage, so no stage ran again. The flow ran at 8 threads, as every run since
run 7.

The release sign-off (``--release``, 6 jobs) was started as soon as the ECO stage had written its GDS, at
the same time as the whole run of ``make signoff``, and not after ``make handoff``, to fit the session:
both read the same database, and neither writes into the other's folder. It began 19:26 and ended 19:49
UTC; ``make handoff`` ran 19:44 to 20:05, after the whole run had passed.

Run 13 repeats run 12
~~~~~~~~~~~~~~~~~~~~~

Run 13 used the RTL, constraints and flow of run 12 (commit 0125b6f; no flow input has changed since),
and every stage's database came out equal to run 12's, byte for byte, from ``1_2_yosys.v`` and
``1_synth.odb`` through ``5_2_route.odb`` to ``eco/6_final.odb``, ``6_final.def`` and ``6_final.v``
(``md5sum`` of each result file of both builds). The SPEF differs only in its ``*DATE`` line and the GDS
only in the dates of its library and structure records (a record-by-record comparison with those dates
left out). Sign-off's figures of both runs are equal, all 103 of them, except the bench's simulation wall
time (8.8 s against 5.1 s). The figures of run 12 in ``closure.rst`` therefore hold for run 13, and the
layout picture ``vbr_engine_routed.png`` shows both.

Stage wall times
~~~~~~~~~~~~~~~~

From ``make stage-times`` in the release run, in seconds. Detailed routing took 1,375 s longer than in run
12 (10,441 s), with the same 13 passes and the same result, because other work shared the machine during
it (a CI run at 4 threads and a sign-off run at 6 jobs).

==================  ======
Stage               Time
==================  ======
synthesis           151
floorplan           64
placement           472
clock tree          294
global route        486
detailed route      11,816
fill, final, GDS    104
ECO, report, GDS    89
total               13,476
==================  ======

``make signoff`` took 4 h 14 min 42 s in all (15:38:39 to 19:53:22 UTC): 3 h 44 min of flow, about 18
min of the whole ``signoff run`` at 8 jobs, and the own scripts.

Sign-off
~~~~~~~~

The whole run of ``make signoff`` (``build/signoff/full``, 8 jobs)::

    SIGNOFF PASS vbr_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run (``build/signoff/release``, 6 jobs, 22 min 13 s)::

    SIGNOFF PASS vbr_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both compared the locked files (``lock``: 2 of 2 items) and the run's main figures with
``runs/signoff.csv``, which run 12 wrote (``record``: 20 of 20 items). Not applicable, with sign-off's
reasons: ``frozen`` (the configuration freezes nothing), ``antenna`` (the kit has no antenna rules),
``rebuilt`` (no committed view is listed), ``levels`` (no macro is a hardened block), ``faults`` (no
project fault is listed).

Main figures: setup +41.0 ps (``func``, SS), hold +12.9 ps (FF) and +24.8 ps (SS), shift setup +893.9 ps
(SS); no slew or capacitance pin over; clock-pin slew 34.2 ps (TT); port skew 22.5 ps (SS) and 26.6 ps
(FF); IR drop 0.863% VDD and 0.792% VSS (estimate); power 35.87 mW at TT (estimate); 51,762 placed cells,
44,946 after synthesis; 457,746 um of wire on M2 to M7; 0 DRC and router markers; bench 16 of 16, 888
cycles a step with 2 machines a lane, lines 100% and branches 99.48%, mutants 30 of 30 and 17 of 20.

Own scripts
~~~~~~~~~~~

All ran inside ``make signoff`` on the ECO's database and passed, each with its failing cases:

- ``make figures``: SLVT 6.3%, 51,762 cells, 58.9% of the L, skew 51.1 ps and mean insertion 326.3 ps at
  SS, accumulate loop +148.0 ps, no routed driver without parasitics, clock-pin slew 34.2 ps.
- ``make scan-flush``: all eight chains of the final netlist (717, 720, 719, 717, 718, 718, 718 and 140
  flops), 75 s.
- ``make four-state``: no control output unknown after reset.
- ``make shift-timing`` with the flow's SPEF: setup +893.9 ps (SS) and +1003.4 ps (FF), hold +24.8 ps (SS)
  and +9.1 ps (FF).

Hand-off
~~~~~~~~

``make handoff`` (4 threads, 20 min 18 s) ended ``HANDOFF PASS``: inputs as sign-off checked them,
netlist, LEF read-back and the Liberty models at SS, TT and FF each passed, and each check failed on its
spoiled copy. The models' port slacks came within -7.7 to +9.2 ps of their references at every corner
(tolerance 10 ps), the same figures as the trial on run 12. ``build/handoff/SHA1SUMS`` lists the fifteen
views.

Run 14 (release 1.0.1)
----------------------

Release 1.0.1 changes the tester modes' constraints (``runs/scan_modes.rst``), not the layout. Run 14
built it from a clean checkout with an empty ``build/`` folder on this machine: ``make eco`` at commit
13d9a9f (synthesis to the ECO's GDS, 12 threads, 01:49:11 to 04:11:50 UTC), then at commit 727530c, which
changes no stage input (the content sums of every stage's inputs were unchanged), ``make signoff`` (the
flow found up to date, the whole ``signoff run`` at 8 jobs and the own scripts; 04:45:06 to 05:06:22),
``signoff run signoff/vbr_engine.toml --release`` (6 jobs, alongside it, 04:45 to 05:04) and ``make
handoff`` (4 threads, after the whole run). Before 727530c, a first ``make signoff`` at 020e853 (the flow
up to date, 8 jobs) failed only its record check, since three figures of the constraints had moved (timed
endpoints 22,106 to 38,366, exceptions 16 to 21, excepted endpoints 1,966 to 14,096), and a run with
``--record`` (5 jobs, SIGNOFF PASS) renewed ``runs/signoff.csv``, which 727530c commits.

The whole run of ``make signoff`` (``build/signoff/full``) and the release run (``build/signoff/release``)::

    SIGNOFF PASS vbr_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both compared the locked files (``lock``: 3 of 3, the testbench now among them) and the record (20 of 20).
Slack passes in ``func``, ``shift`` and ``capture`` at SS, TT and FF; the least hold is +5.3 ps at FF in
``shift`` (``scan_en`` into a register-file word's clock gate), and ``func`` and ``capture`` hold at
+12.9 ps (FF) and +24.8 ps (SS).

Stage wall times of run 14, from ``make stage-times``, in seconds, at 12 threads (run 13 ran at 8):

==================  ======  ======
Stage               Run 14  Run 13
==================  ======  ======
synthesis           115     151
floorplan           49      64
placement           286     472
clock tree          146     294
global route        218     486
detailed route      7,384   11,816
fill, final, GDS    83      104
ECO, report, GDS    69      89
total               8,350   13,476
==================  ======  ======

Detailed routing ran the same 13 passes as run 13, with the same marker counts after the first and third
(33,794 and 11,780). Markers left and time of each pass (wall, and processor time over 12 threads):

====  ==========  =======  ==========
Pass  Markers     Wall     Processor
====  ==========  =======  ==========
1     33,794      8 min    92 min
2     12,717      13 min   150 min
3     11,780      9 min    104 min
4     1,825       12 min   80 min
5     665         10 min   39 min
6     351         9 min    22 min
7     247         11 min   20 min
8     183         9 min    17 min
9     59          6 min    8 min
10    32          8 min    10 min
11    22          5 min    6 min
12    22          4 min    5 min
13    0           16 min   168 min
====  ==========  =======  ==========

From the fifth pass on, few routing windows hold markers, and one to four of the twelve threads are busy.

Own scripts in ``make signoff``, each with its failing cases: ``make figures`` (equal to run 13: SLVT
6.3%, 51,762 cells, 58.9% of the L, skew 51.1 ps, insertion 326.3 ps, accumulate loop +148.0 ps,
clock-pin slew 34.2 ps), ``make scan-flush`` (the same eight chains, 55 s), ``make four-state``, and
``make check-modes`` on the final database (``shift`` and ``capture`` pass; release 1.0's shift SDC fails
with 4,534 unconstrained endpoints).

``make handoff`` (4 threads, 05:02 to 05:16) ended ``HANDOFF PASS``, each check failing on its spoiled
copy; the models' port slacks came within -7.7 to +9.2 ps of their references at every corner, as on run
13. ``build/handoff/SHA1SUMS`` lists 17 views: run 13's fifteen with the SDCs of the ``capture`` mode and
of the tester modes' shared file added.

Run 16 (release 1.1)
--------------------

Run 16 built release 1.1's layout from a clean checkout with an empty ``build/`` folder on this machine:
``make signoff`` at commit b54f997 (8 threads, 07:57 to 10:38 UTC). Its whole sign-off run failed the
record (cell area 7,032 to 6,866 um2, wire 457,746 to 471,883 um) and the port skew of ``core_clk`` at SS
(56.4 ps against 55.6 ps; ten ``u_shaft_port`` registers on the leaf ``clkbuf_leaf_125_core_clk_regs``,
whose driver carried 49 fF). Commit 72bf2c1 adds a step to the ECO (``flow/scripts/eco.tcl``): the leaf
and parent buffers of every register later than the mean by more than 45 ps move to the faster Vt, with
the swaps taken back if hold falls. In the same build the ECO stage ran again (nine buffers to SLVT,
setup and hold unchanged, the latest register 36.8 ps after the mean by the ECO's estimate) and a whole
run with ``--record`` ended in::

    SIGNOFF PASS vbr_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff-own`` then passed (four-state, tester-mode check, scan flush of eight chains: 719, six of
718 and 140 flops, chain 0 inverted; figures). ``make handoff`` at dfd29d4 first failed its Liberty check at
SS on one driver without parasitics: a delay buffer of the tree (``delaybuf_3_core_clk``) whose net has
no load and so no wire; the check now counts such a driver with the unconnected outputs. Then: HANDOFF
PASS, Liberty within -6.0 to +7.1 ps of sign-off's port slacks. ``signoff run --release`` ran at 09e31a0,
whose flow inputs equal b54f997's but for the ECO script. It ended in::

    SIGNOFF PASS vbr_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the locked files (3 of 3) and the record (20 of 20) compared.

Stage wall times (``make stage-times``, 8 threads): synthesis 129 s, floorplan 44 s, placement 372 s, clock
tree 116 s, global route 315 s, detailed route 8,090 s, fill and final 64 s, ECO report and GDS 52 s;
9,182 s (2 h 33 min) in all. Detailed routing, pass by pass, is in ``routing_time.rst``.

Worst paths of the whole run (``build/signoff/full/timing``):

=====================  ==========  ==========================================================================
Mode, corner, check    Slack (ps)  Path
=====================  ==========  ==========================================================================
func, SS, setup        +46.2       ``net_out_ready`` to ``u_net_out.entry[137]$_DFFE_PP_/D``
func, FF, hold         +9.5        ``g_lane[1].u_lane.sum_high[2]`` to ``g_lane[1].u_lane.sum_high[0]/SI`` (scan hop)
func, SS, hold         +30.6       ``g_lane[2].u_lane.final_carry[3]`` to ``g_level[3].column_in[481]/SI``
shift, SS, setup       +899.2      ``u_reg_port.read_data[19]`` to ``u_cfg_bridge.reg_rdata[19]/D``
shift and capture, FF  +9.5        the same scan hop as ``func``
=====================  ==========  ==========================================================================

Run 17 (commit 0e3ba9e, clean checkout, 8 threads) added padding of the clock gates and tree buffers in
detailed placement. Its flow took 1 h 37 min, detailed routing 4,648 s in 10 passes, but its whole
sign-off run failed hold in ``shift`` at every corner (-12.7 ps at FF, ``scan_en`` into
``u_regfile.g_word[22].u_clock_gate.u_icg/SE``, five endpoints), and the padding was taken out again
(09e31a0). Release 1.1 is run 16's layout.
