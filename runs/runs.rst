Runs
====

======  =========================  =======================  ========  =====  =========  ============  =======  ====  =========================
Run     RTL                        Stage reached            WNS (ps)  TNS    Hold (ps)  Overflow      DRC      Util  Cells (area)
======  =========================  =======================  ========  =====  =========  ============  =======  ====  =========================
1       four lanes, 5ccd607        synthesis                n/a       n/a    n/a        not routed    not run  n/a   53,263 (10,439 um2)
2       four lanes                 detailed place           n/a       n/a    n/a        not routed    not run  n/a   DPL-0036, two cells
2b      four lanes, repair redone  placement                +85.1     0      -7.1       not routed    not run  55%   52,519 placed
3       three lanes, 779d8ed       placement                +75.2     0      -6.9       not routed    not run  50%   44,367 placed
5       three lanes, a1f98f9       placement                +79.4     0      -6.3       not routed    not run  55%   44,325 placed (9,986 um2)
6       three lanes, a1f98f9       tree, stopped            n/a       n/a    -401.9     not routed    not run  n/a   stopped in hold repair
7       three lanes, a1f98f9       global route             +17.2     0      +9.5       27, GRT-0116  not run  57%   47,154 after the tree
8       three lanes, a1f98f9       detailed route, stopped  +4.1      0      +10.0      0             not run  57%   47,311 after global route
9       three lanes, a1f98f9       tree, stopped            +21.2     0      +8.6       not run       not run  n/a   SRAM clock from the root
10      three lanes, a1f98f9       global route             +0.7      0      +10.0      0             not run  57%   47,211 after global route
10      three lanes, a1f98f9       GDS, whole sign-off      -26.8     -91.9  +2.3       0             0        57%   47,211 (10,231 um2)
10 eco  three lanes, a1f98f9       GDS, whole sign-off      +10.5     0      +2.3       0             0        57%   47,211, 83 Vt swaps
11      three lanes, c3b5287       global route, stopped    n/a       n/a    n/a        0             not run  59%   three trees, clock-sink pass mended
12 eco  three lanes, c3b5287       GDS, whole sign-off      +41.0     0      +12.9      0             0        59%   51,762, no Vt swap
13 eco  three lanes, c3b5287       release, clean checkout  +41.0     0      +12.9      0             0        59%   51,762, equal to run 12
14 eco  three lanes, c3b5287       release 1.0.1            +41.0     0      +5.3       0             0        59%   51,762, as run 13
15      three lanes, c3b5287       detailed route, stopped  +31.8     0      +12.0      0             not run  n/a   1,632 hold buffers, 588 spares
16      three lanes, c3b5287       GDS, whole sign-off      +45.6     0      +9.5       0             0        58%   48,870, port skew 56.4 ps
16 eco  three lanes, c3b5287       release 1.1              +46.2     0      +9.5       0             0        58%   48,870, 9 clock Vt swaps
17 eco  three lanes, c3b5287       GDS, whole sign-off      n/a       0      -12.7      0             0        n/a   clock padding, shift hold
18 eco  three lanes, c3b5287       release 1.1, clean       +46.2     0      +9.5       0             0        58%   48,870, byte-identical to 16
19      three lanes, c3b5287       detailed route, stopped  n/a       n/a    n/a        0             not run  58%   clean rebuild, equal to 16
20      STATUS.SATURATED, 422a532  metal change, sign-off   +47.0     0      +9.5       0             39       58%   48,870, reset terms inverted
20b     STATUS.SATURATED, 422a532  metal change, sign-off   +47.0     0      +9.5       0             41       58%   48,870, corner spacing only
20c     STATUS.SATURATED, 422a532  metal change, stopped    n/a       n/a    n/a        0             n/a      58%   3 attempts, a held net in the way
21      STATUS.SATURATED, 422a532  release 1.2, clean        +46.3     0      +9.5       0             0        58%   48,870, 46 nets as obstructions
22      STATUS.SATURATED, 422a532  detailed route, stopped  +27.1     0      +12.0      0             not run  n/a   160 markers after pass 10
23      STATUS.SATURATED, 422a532  detailed route, stopped  +26.9     0      +12.0      0             not run  n/a   27,646 markers after pass 0
24      STATUS.SATURATED, 422a532  release 1.2.1            +38.1     0      +9.5       0             0        58%   49,092, routed in 9 passes
25      STATUS.SATURATED, 422a532  sign-off, figures fail   +39.0     0      +10.4      0             0        58%   clean rebuild, skew 90.7 ps
26      STATUS.SATURATED, 422a532  sign-off, flush fails    +38.1     0      +8.6       0             0        58%   clock gate moved to SLVT
26b     STATUS.SATURATED, 422a532  GDS, whole sign-off      +38.1     0      +8.6       0             0        58%   run 26 with b159211's ECO
27      STATUS.SATURATED, 422a532  sign-off, stopped        +36.0     0      +3.7       0             not run  58%   7 threads, other routes
28      STATUS.SATURATED, 422a532  release 1.2.2, clean     +38.1     0      +8.6       0             0        58%   49,092, 4 clock Vt swaps
======  =========================  =======================  ========  =====  =========  ============  =======  ====  =========================

Up to run 6, WNS and hold are at placement with ideal clocks, hold the worst of SS and FF before the
tree. From run 7 on they are the flow's own figures after its last repair (SS for setup, SS and FF for
hold, parasitics from placement or global routing), with ``scan_en`` free. The two rows of run 10 with GDS
are sign-off's own figures from a whole run (extracted parasitics, both modes; from run 14 on, three modes), and DRC counts the markers
outside the rules that stock blocks break too. Utilization is cells and
macros over the L-shaped core. Areas include the six SRAM macros (3,438 um2 by Liberty).

Records:

- ``lanes.rst``: runs 1 and 3, the first synthesis and the lane count.
- ``placement.rst``: runs 2 to 5, legalization beside the SRAM channels and the placed timing.
- ``cts_trial.rst``: run 6, the stock clock-tree stage and its hold misses.
- ``clock_tree.rst``: runs 7 to 10, the tree from a plan, the SRAM clocks and the first global routes.
- ``routing.rst``: run 10, detailed routing, the first whole sign-off run and the ECO.
- ``paths.rst``: the worst setup and hold paths of both modes after run 10's ECO.
- ``parasitics.rst``: the flow's wire estimates against run 10's extraction, and the fitted RC.
- ``closure.rst``: run 12, each class of run 10's misses at its cause, with stage wall times.
- ``release.rst``: runs 13 and 14, the release runs of releases 1.0 and 1.0.1 from clean checkouts, with
  stage wall times.
- ``scan_modes.rst``: run 14, every scan flop clocked in ``shift``, the ``capture`` mode and the stage
  check that read an empty report.
- ``scan_order.rst``: runs 14 and 15, the chains in tree order, the hold margin from the flow-to-sign-off gap,
  and the SRAM clock lead.
- ``routing_time.rst``: runs 14 to 17, where the router's markers sit, the global route's layer plan and
  the attempts on detailed routing's time.
- ``spare_cells.rst``: runs 15 and 16, the spare-cell clusters.
- ``clock_skew.rst``: runs 14 to 16, the sinks that set ``core_clk``'s skew and the steps that moved them.
- ``scan_order.rst``: the chains in tree order, the hold margin and the hold buffers by load (runs 14 to 16).
- ``release_1_2.rst``: runs 18 to 28, release 1.1 rebuilt from a clean checkout, the metal-only
  change that adds STATUS.SATURATED with its release run, the pin channels kept through the tree,
  release 1.2.1, release 1.2's RTL laid out again with the clock cells padded, and release 1.2.2, whose
  ECO stage holds the register skew.
- ``mutants.rst``: mutation survivors and the tests that answered them.
