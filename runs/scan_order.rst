Scan order from the clock tree, and the hold margin (runs 14 and 15)
=====================================================================

Release 1.0 (run 13) and release 1.0.1 (run 14, the same layout) carry 4,578 hold buffers,
``BUFx2_ASAP7_75t_R``, 8.8% of the 51,762 placed cells: 3,695 from the repair after the tree and 883
from the repair after global routing, with ``HOLD_SLACK_MARGIN = 20`` ps. This record follows them to
their cause, orders the chains by the tree, and sizes the margin from the flow's gap to sign-off.
Run 15 is the first full run with both (release 1.1 work, commit 44c4c11, 8 threads).

Where the hold buffers were
---------------------------

``make hold-buffers`` (``flow/scripts/report_hold_buffers.tcl``) follows every chain of hold buffers
to the pins that it drives. On run 14's final database::

    hold buffers 4578 (BUFx2_ASAP7_75t_R 4578)
    loads: SI 3057, D 108, flop 0, sram 1, logic 505, port 0

Two thirds serve scan hops. ``scan_stitch.tcl`` orders each chain by location in bands after global
placement, before the tree exists. On run 14's global-route database, of the 5,159 hops between
consecutive flops only 1,522 had both flops on one leaf buffer and 3,519 under one clock gate, and 3,057
hops carried hold buffers (3,902 buffers): 485 of the 1,522 hops on one leaf and 2,242 of the 3,637 hops
between leaves. A hop between leaves sees the difference of their insertion delays, up to the 51 ps of
skew.

The chains in tree order
------------------------

``flow/scripts/scan_restitch.tcl`` runs in ``cts_finish.tcl`` once the tree is built, before its timing
repair. It reads each chain from its ``scan_in`` port, keeps each synchronizer's first stage ahead of the
flop that it feeds, and orders the flops of each clock by clock gate, then by leaf buffer under the gate,
then by place under the leaf, each time to the nearest of what is left, from the core's south-west
corner. It cuts the sequence again into chains of equal length (719 and six of 718 on ``core_clk``, 140
on ``cfg_clk``) and rewires the SI pins, keeping the ports and the scan-out buffers. It removes any buffer
that served only an old hop (four on run 15). It stops with an error if a chain forks, loops or comes
out of another length, or if a scan flop is in no chain.

On run 15 (``FLW-0984`` and ``FLW-0988`` in the tree stage's log)::

    Chains before: 5159 hops, 1520 on a shared leaf, 18411 um
    Chains after: 5159 hops, 4666 on a shared leaf, 17881 um; 4 buffers left without a load removed

Nine hops in ten now share a leaf, 5,119 share a clock gate, and the scan wire (the Manhattan length of
the hops) is 3% shorter. On the same tree with the old 20 ps margin (a trial in a scratch build), the
repairs put in 1,925 and 391 hold buffers, 2,316 in all, half of run 14's.

The hold margin
---------------

``flow/scripts/report_endpoints.tcl`` gives every endpoint's hold slack as the flow's last repair sees
it: the global-route database of run 14, routed again globally with the flow's layer plan, parasitics
from the routes with the fitted wire RC, and the flow SDC. ``scripts/hold_gap`` compares each with
sign-off's least slack of the ``func`` and ``shift`` modes at the same corner (both time the scan
inputs), over the 6,332 endpoints within 40 ps in the flow at FF. The gap is the flow's slack less
sign-off's, so a positive gap is what the margin has to cover. In ps, on run 14:

=======  ======================  =========  =====  =====  =====  ======
Corner   Class                   Endpoints  Max    p99    p90    Median
=======  ======================  =========  =====  =====  =====  ======
FF       scan input, one leaf    1,413      6.0    3.7    1.9    0.9
FF       scan input, two leaves  3,331      21.1   12.3   2.5    -0.1
FF       data input              1,414      7.6    3.0    1.8    0.6
FF       other (SRAM pins)       166        1.0    -0.1   -8.2   -24.3
SS       scan input              4          13.9   13.9   13.9   -2.8
SS       data input              1          7.9    7.9    7.9    7.9
=======  ======================  =========  =====  =====  =====  ======

The widest gap, 21.1 ps at ``u_crossbar.param_word[38]$_DFF_P_/SI`` (flow +38.4, sign-off +17.2 ps),
is a hop between leaves: the flow estimates the two leaves' clock arrivals apart, and their errors add.
Within one leaf they cancel. With the chains in tree order, a margin of 12 ps covers every hop on one
leaf and every data input with 4 ps to spare, and all but the widest 1% of the hops between leaves, of
which about 490 are left. ``HOLD_SLACK_MARGIN`` is 12 ps from run 15 on (``flow/settings/cts.mk``).

Run 15
------

The tree's repair put in 509 hold buffers and the repair after global routing 1,123, 1,632 in all
(35.6% of run 14's 4,578; the aim is at most 1,526). By load, on run 15's global-route database::

    hold buffers 1632 (BUFx2_ASAP7_75t_R 1632)
    loads: SI 71, D 175, flop 0, sram 98, logic 1288, port 0

Only 76 scan hops still carry buffers (113 buffers). Most of the rest now serve the SRAM inputs: the
repair after global routing found 764 hold misses, the worst -96.4 ps at
``g_table[0].u_sram.u_macro/wd_in[19]``, and buffered the logic ahead of those pins. The SRAM views
ask 50 ps of hold at every input, and ``cts_finish.tcl`` hangs each SRAM clock on the tree to arrive
100 ps before the register mean by the placement estimate. With global-route parasitics that clock
comes later: at FF, 306.6 ps at ``g_table[0]``'s clock pin against 265.7 ps by the placement estimate
on the same tree database (a path report of both in one session), so a hold of +0.6 ps became -46.3
ps.

Aiming the SRAM clocks earlier (trials)
---------------------------------------

On run 15's placement and tree settings in a scratch build, with ``VBR_SRAM_CLOCK_LEAD`` (the SRAM
clocks' aim before the register mean, ``flow/settings/cts.mk``) raised from 100 to 150 ps, the tree's
repair put in 512 hold buffers and the repair after global routing only 30, but it stopped with
``RSZ-0064`` (unable to repair all hold checks within margin) at -15.4 ps on
``u_crossbar.state_word[18]$_DFF_P_/D``, and the least setup slack was +25.0 ps into
``u_state_sram.u_macro/wd_in[22]``: an earlier SRAM clock takes setup from the paths into the SRAMs, and
the taps that reach 150 ps early lie up to 128.6 um from their SRAM. That setting was not kept.

With the lead at 125 ps instead, the tree's repair put in 508 hold buffers and the repair after global
routing 427, 935 in all (20.4% of run 14's), with hold met within the 12 ps margin and setup at +28.7 ps
after global routing; by load on that global-route database::

    hold buffers 935 (BUFx2_ASAP7_75t_R 935)
    loads: SI 64, D 125, flop 0, sram 5, logic 686, port 0

The SRAM taps lie 38 to 106 um from their SRAMs. 125 ps is the setting from run 16 on; it has been judged
at global route only, not yet at sign-off.

Run 16: hold at sign-off
------------------------

Run 16 (commit b54f997, from a clean checkout; the ECO and sign-off at 72bf2c1) builds the lead of
125 ps. Its hold repairs put in the same 935 buffers as the trial (508 after the tree, 427 after global
routing), and the ECO adds none. Sign-off's hold with extracted parasitics, every mode:

=========  =========  =========  =========  ==================================================================
Mode       SS (ps)    TT (ps)    FF (ps)    Worst endpoint at FF
=========  =========  =========  =========  ==================================================================
func       +30.6      +17.8      +9.5       ``g_lane[1].u_lane.sum_high[0]$_DFF_P_/SI`` (a scan hop)
shift      +30.6      +17.8      +9.5       the same
capture    +30.6      +17.8      +9.5       the same
=========  =========  =========  =========  ==================================================================

Hold buffers and their loads (``make hold-buffers`` on each release's final database), before and
after:

=====================  ============  =======  ======  ==========  =====  =====
Run                    Hold buffers  SI       D       Logic       SRAM   Share
=====================  ============  =======  ======  ==========  =====  =====
14 (release 1.0.1)     4,578         3,057    108     505         1      8.8%
16                     935           64       125     686         5      1.9%
=====================  ============  =======  ======  ==========  =====  =====

(loads are counted at the end of each chain of hold buffers, so their sum is not the buffer count; the
share is of the placed cells, 51,762 and 48,870). Run 16 has 20.4% of run 14's hold buffers, within the
aim of a third, with hold met at every corner of the three modes. Scan hops now carry 64 of the loads,
against 3,057.
