Release run (run 13)
====================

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
---------------------

Run 13 used the RTL, constraints and flow of run 12 (commit 0125b6f; no flow input has changed since),
and every stage's database came out equal to run 12's, byte for byte, from ``1_2_yosys.v`` and
``1_synth.odb`` through ``5_2_route.odb`` to ``eco/6_final.odb``, ``6_final.def`` and ``6_final.v``
(``md5sum`` of each result file of both builds). The SPEF differs only in its ``*DATE`` line and the GDS
only in the dates of its library and structure records (a record-by-record comparison with those dates
left out). Sign-off's figures of both runs are equal, all 103 of them, except the bench's simulation wall
time (8.8 s against 5.1 s). The figures of run 12 in ``closure.rst`` therefore hold for run 13, and the
layout picture ``vbr_engine_routed.png`` shows both.

Stage wall times
----------------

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
--------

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
-----------

All ran inside ``make signoff`` on the ECO's database and passed, each with its failing cases:

- ``make figures``: SLVT 6.3%, 51,762 cells, 58.9% of the L, skew 51.1 ps and mean insertion 326.3 ps at
  SS, accumulate loop +148.0 ps, no routed driver without parasitics, clock-pin slew 34.2 ps.
- ``make scan-flush``: all eight chains of the final netlist (717, 720, 719, 717, 718, 718, 718 and 140
  flops), 75 s.
- ``make four-state``: no control output unknown after reset.
- ``make shift-timing`` with the flow's SPEF: setup +893.9 ps (SS) and +1003.4 ps (FF), hold +24.8 ps (SS)
  and +9.1 ps (FF).

Hand-off
--------

``make handoff`` (4 threads, 20 min 18 s) ended ``HANDOFF PASS``: inputs as sign-off checked them,
netlist, LEF read-back and the Liberty models at SS, TT and FF each passed, and each check failed on its
spoiled copy. The models' port slacks came within -7.7 to +9.2 ps of their references at every corner
(tolerance 10 ps), the same figures as the trial on run 12. ``build/handoff/SHA1SUMS`` lists the fifteen
views.
