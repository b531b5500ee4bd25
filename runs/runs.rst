Runs
===  =========================  ==============  ========  ===  =========  ==========  =======  ====  =========================
Run  RTL                        Stage reached   WNS (ps)  TNS  Hold (ps)  Overflow    DRC      Util  Cells (area)
===  =========================  ==============  ========  ===  =========  ==========  =======  ====  =========================
1    four lanes, 5ccd607        synthesis       n/a       n/a  n/a        not routed  not run  n/a   53,263 (10,439 um2)
2    four lanes                 detailed place  n/a       n/a  n/a        not routed  not run  n/a   DPL-0036, two cells
2b   four lanes, repair redone  placement       +85.1     0    -7.1       not routed  not run  55%   52,519 placed
3    three lanes, 779d8ed       placement       +75.2     0    -6.9       not routed  not run  50%   44,367 placed
5    three lanes, 3422b0d       placement       +79.4     0    -6.3       not routed  not run  55%   44,325 placed (9,986 um2)
6    three lanes, caace5e       tree, stopped   n/a       n/a  -401.9     not routed  not run  n/a   stopped in hold repair
===  =========================  ==============  ========  ===  =========  ==========  =======  ====  =========================
Run   RTL                           Stage reached     WNS (ps)  TNS      Hold    Overflow        DRC       Util  Cells (area)
====  ============================  ================  ========  =======  ======  ==============  ========  ====  ===========================
1     four lanes, 5ccd607           synthesis         n/a       n/a       n/a    not routed      not run   n/a   53,263 (10,439 um2)
2     four lanes                    detailed place    n/a       n/a       n/a    not routed      not run   n/a   DPL-0036, two cells
2b    four lanes, repair redone     placement         +85.1     0         -7.1   not routed      not run   55%   52,519 placed
3     three lanes, 779d8ed          placement         +75.2     0         -6.9   not routed      not run   50%   44,367 placed
5     three lanes, 3422b0d          placement         +79.4     0         -6.3   not routed      not run   55%   44,325 placed (9,986 um2)
6     three lanes, caace5e          tree, stopped     n/a       n/a       -401.9 not routed      not run   n/a   stopped in hold repair
====  ============================  ================  ========  =======  ======  ==============  ========  ====  ===========================

Hold is the worst of the slow and fast corners before the tree. Utilization is cells and macros over the
L-shaped core. Areas include the six SRAM macros (3,438 um2 by Liberty).

Records:

- ``lanes.rst``: runs 1 and 3, the first synthesis and the lane count.
- ``placement.rst``: runs 2 to 5, legalization beside the SRAM channels and the placed timing.
- ``cts_trial.rst``: run 6, the stock clock-tree stage and its hold misses.
- ``mutants.rst``: mutation survivors and the tests that answered them.
