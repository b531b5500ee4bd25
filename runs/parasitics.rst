Flow estimates against extraction
=================================

In run 10 the flow repaired slew and load with no margin on its own estimates, and every net looked
within the 320 ps slew limit (worst 312 ps after global routing). Sign-off's extraction of the same
database found 139 pins over the limit at SS, the worst at 424.5 ps::

    fail slew/func/SS: 139 pins over; worst place8071/A 0.4245 ns (at most 0.32), _49065_/B2 0.4238 ns

We compared, net by net, the flow's estimates on run 10's global-route database (5_1_grt, which has
the same 47,356 nets as the final database, since the ECO only swapped Vt) with sign-off's SS
extraction. The slews were then computed on the final database at SS with each set of parasitics in
turn, so that only the parasitics differ. With the extraction this gives back sign-off's 424.5 ps on
``place8071/A`` and the same 139 pins. The flow's own extraction (OpenRCX) agrees with sign-off's on
every net, so only the estimates miss.

Per net
-------

Long nets are the 200 longest routed nets. The slew list is the 25 nets that carry the 139 pins.
Ratios are extracted over estimated, with the platform's RC.

=====================  =====  ========  =========  =========  ==========  ==========
Nets                   Count  um a net  C (fF)     C / GR      C / place   R / GR
=====================  =====  ========  =========  =========  ==========  ==========
long, all              200    146       29.9       1.18       1.42        1.04
long, crossbar         71     143       30.9       1.25       1.51        1.08
long, SRAM read data   6      142       21.8       0.87       1.38        0.97
long, register file    28     147       32.6       1.28       1.44        1.10
slew list              25     120       26.6       1.29       1.78        1.09
all signal nets        46840  10                   1.06       1.25        0.93
=====================  =====  ========  =========  =========  ==========  ==========

The miss is capacitance, 15 to 29% low after global routing and 42 to 78% low at placement on the
long nets. About 60% of it is coupling. The slew list is almost one kind of net: a weak scan flop
(SDFHx1) that holds a unit result (angle unit sine and cosine, saturation slopes, lane results)
drives a 100 to 165 um wire to the lane operand muxes and the register file. Fifteen of the 25 also
carry a scan hop to a flop of another unit. Their routed length is 1.39 times their Steiner length,
against 1.16 for all nets over 100 um, which is why the placement estimate is furthest off on them.

Per layer
---------

Fitted by least squares from the extracted C and R of the 5,107 signal nets of 30 um and longer,
against their routed length per layer and their vias per cut layer (R residual 0.1%, C residual 20%).
The effective value is fitted against the estimator's own global-route lengths, so it is the value
that makes the global-route estimate match.

=====  ===============  ===============  ===========  ===============  ===============
Layer  Routed / GR len  c platform       c effective  r platform       r effective
                        (fF/um)          (fF/um)      (ohm/um)         (ohm/um)
=====  ===============  ===============  ===========  ===============  ===============
M2     0.62             0.185            0.171        46.2             18.3
M3     1.07             0.154            0.202        36.3             33.5
M4     1.14             0.189            0.232        20.3             20.5
M5     1.08             0.172            0.219        19.3             20.5
M6     1.11             0.176            0.196        11.9             13.2
M7     1.19             0.147            0.208        12.5             14.9
=====  ===============  ===============  ===========  ===============  ===============

Detailed routing puts 2.2 to 2.9 times the estimator's vias on V2 to V6, and via resistance is 39 to
52% of a long net's resistance, so each via's resistance is scaled by that count. The placement
estimates take one value per micron of Steiner length, fitted on signal nets of 100 um and longer
(0.241 fF/um, 35.0 ohm/um). The 159 nets that the estimator treats as clock measured 0.1725 fF/um and,
after the estimator's own resistance at each pin, 28.8 ohm/um. ``scripts/fit_wire_rc`` makes the fit
from run 10's global-route and final databases and sign-off's SS extraction, and writes
``flow/scripts/wire_rc.tcl``, which every stage of the flow sources after the platform's.

Result on run 10
----------------

Over the 139 listed pins, extracted slew over estimated slew:

=========================  ======  ====  ====  ==================================
Estimate                   Median  p90   Max   Listed pins over 320 ps, estimated
=========================  ======  ====  ====  ==================================
global route, platform RC  1.25    1.34  1.46  0
placement, platform RC     1.56    1.93  2.23  0
global route, fitted RC    1.06    1.15  1.22  85
placement, fitted RC       1.20    1.47  1.68  24
=========================  ======  ====  ====  ==================================

With the fitted values the global-route estimate matches the extraction on the long nets on average
(C 0.995, R 0.94), and reads up to 1.22 times low on slew and net capacitance. The repair keeps 20%
below the slew and load limits (``SLEW_MARGIN`` and ``CAP_MARGIN``), and 320 ps x 0.8 x 1.22 gives
312 ps. The placement estimate stays up to 28% low on the slew-list nets, because their detour is a
routing effect, so the repair after global routing must close them.

The ratios above were measured with an earlier version of the fit that counted 159 clock nets as
signal nets. Its values differed from the generated ones by under 2% on every layer and via, and by 26%
on the placement clock-wire resistance.

Not checked: the fit rests on run 10's layout alone, and the repair changes the nets it buffers. The
clock nets come out 18% heavy after global routing with the signal-fitted layer values, which errs on
the safe side for the tree.
