Runs
====

Every run that decided something, newest last. Timing is at the slow corner (SS, 0.63 V, 100 C) with
5% derates, 10% on the SRAM views, 33 ps of setup uncertainty, scan flops and clock gates in, and ideal
clocks, since no run has reached the clock tree yet. Hold before the tree is left to the tree's repair.
Overflow and DRC counts need global and detailed routing, which no run has reached.

====  ============================  ================  ========  =======  =====  ==============  ========  ====  ===========================
Run   RTL                           Stage reached     WNS (ps)  TNS      Hold   Overflow        DRC       Util  Cells (area)
====  ============================  ================  ========  =======  =====  ==============  ========  ====  ===========================
1     four lanes, 5ccd607           synthesis         n/a       n/a      n/a    not routed      not run   n/a   53,263 (10,439 um2)
2     four lanes                    detailed place    n/a       n/a      n/a    not routed      not run   n/a   DPL-0036, two cells
2b    four lanes, repair redone     placement         +85.1     0        -7.1   not routed      not run   55%   52,519 placed
3     three lanes, 779d8ed          placement         +75.2     0        -6.9   not routed      not run   50%   44,367 placed
5     three lanes, 3422b0d          placement         +79.4     0        -6.3   not routed      not run   55%   44,325 placed (9,986 um2)
====  ============================  ================  ========  =======  =====  ==============  ========  ====  ===========================

Hold is the worst of the slow and fast corners before the tree. Utilization is cells and macros over the
L-shaped core. Areas include the six SRAM macros (3,438 um2 by Liberty).

Records:

- ``lanes.rst``: runs 1 and 3, the first synthesis and the lane count.
- ``placement.rst``: runs 2 to 5, legalization beside the SRAM channels and the placed timing.
