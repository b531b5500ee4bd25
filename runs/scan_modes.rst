Scan modes: every flop clocked in shift, and scan capture (run 14)
==================================================================

Release 1.0's ``shift`` constraints held ``scan_en`` at 1 by case analysis. OpenSTA passes no clock edge
through a clock gate whose test enable is held at 1, so in sign-off's shift analysis, which propagates the
clocks, every flop behind a gate had no clock. Release 1.0.1 leaves ``scan_en`` free in ``shift``, adds a
``capture`` mode, and makes the stage check hold every mode's constraints to an unconstrained-endpoint
test. Run 14 is the release run of release 1.0.1: the flow of release 1.0 from a clean checkout (its
layout equals run 13's, section Layout), judged with the new constraints.

The finding
-----------

``make check-modes`` runs ``flow/scripts/check_stage.tcl`` on the final database of run 14 with each
tester mode's constraints, and once with release 1.0's shift SDC (``tests/cases/stage_shift_gated``),
which must fail. On that copy the check prints::

    Warning: There are 4534 unconstrained endpoints.
    FAIL: check_setup reports missing constraints
    [ERROR FLW-0931] 1 stage checks failed

The 4,534 endpoints are 3,181 scan inputs (SI, for example ``g_lane[0].u_lane.a[0]$_DFF_P_/SI``), 1,350
data inputs (D) and the three scan outputs ``scan_out[4]`` to ``scan_out[6]``, whose last flops sit
behind gates. With the release 1.0.1 constraints both tester modes pass the same check with no
unconstrained endpoint.

Two faults of the project's own check let this through:

- ``check_stage.tcl`` skipped its unconstrained-endpoint test for the shift SDC, with a comment that the
  gated flops are unclocked there.
- Its ``check_setup`` test never ran, in any mode. It captured the report with the flow's
  ``with_output_to_variable``, which evaluates its body in its own scope, so ``{*}$setup_checks`` raised
  an error that the helper swallowed, and the report was empty. The test now captures the report itself,
  fails when ``check_setup`` does not run, and propagates the clocks first, as sign-off does; with ideal
  clocks OpenSTA passes the clock through a gate even with its test enable held at 1, and the check passed
  release 1.0's shift SDC on the placed database.

What release 1.0 did time: sign-off's ``func`` mode times the SI pins too (the kit's Liberty keeps the
scan input's hold check with ``scan_en`` low), through the same clock tree, so every scan hop behind a
gate had its hold checked at SS, TT and FF in ``func``. What no mode timed: ``scan_en`` itself into any
flop's or clock gate's SE pin, and the data paths with the tester's clocks and the reset synchronizers
bypassed (capture).

The constraints
---------------

- ``constraints/vbr_engine.shift.sdc`` holds ``scan_mode`` at 1 and leaves ``scan_en`` free, as the flow
  SDC does. Free, it times the scan input and the data input of every flop. This was chosen over case
  analysis on the flops' SE pins because the scan enable must be timed itself: it changes between shift
  and capture while the clocks run.
- ``constraints/vbr_engine.capture.sdc`` holds ``scan_en`` at 0 and ``scan_mode`` at 1.
- ``constraints/vbr_engine.tester.sdc``, read after either, holds what both tester modes share: both
  clocks at 10 ns with the specification's uncertainties, the derates, the port budgets of the shift mode,
  the resets driven by the tester, the register-port crossings, and ``scan_en``'s timing: an input delay of
  0 to 2.0 ns against each clock, and for the other clock's arrival at each SE pin (found by query through
  ``all_registers -data_pins``) a bound of one tester period without clock latency and no hold check.
  Two earlier forms of that bound failed sign-off: false paths ``-through`` the ``scan_en`` port matched no
  path (a start point is no through point), and ``-through`` its net crashed OpenSTA (signal 11 in
  ``ExceptionThru::matches``).
- ``signoff/vbr_engine.toml`` lists the ``capture`` mode, gives it the shift mode's port budgets, and
  lists the reset pins as a crossing of scheme ``other`` in both tester modes, where ``scan_mode`` bypasses
  the synchronizers. The locked limits give both clocks of ``capture`` (10 ns).

Sign-off on run 14
------------------

``make signoff`` (whole run, ``build/signoff/full``): SIGNOFF PASS, 29 checks, record 20 of 20 against
the figures renewed from run 14 itself. Against release 1.0's record the timed endpoints went from
22,106 to 38,366, the exceptions from 16 to 21 and the excepted endpoints from 1,966 to 14,096; those
three figures failed the record check of the first whole run and were renewed with ``--record``.

Least hold slack by endpoint class, in ps, from sign-off's lists (``timing/MODE/CORNER/sta.tsv``);
endpoint counts in brackets:

=======  ======  ==============  ==============  ==============  ===========
Mode     Corner  SI              D               SE              other
=======  ======  ==============  ==============  ==============  ===========
func     SS      +24.8 (5,167)   +48.9 (5,163)   not timed       +114.4
func     FF      +12.9           +19.7           not timed       +15.0
shift    SS      +24.8           +31.3 (5,161)   +14.8 (5,207)   +114.4
shift    FF      +12.9           +13.4           +5.3            +15.0
capture  SS      +24.8           +31.3           not timed       +114.4
capture  FF      +12.9           +13.4           not timed       +15.0
=======  ======  ==============  ==============  ==============  ===========

The least shift hold is ``scan_en`` into the SE pin of a register-file word's clock gate
(``u_regfile.g_word[15].u_clock_gate.u_icg/SE``, +5.3 ps at FF). The least data hold of the tester modes
is an input port, ``shaft_in_data[29]`` into the shaft port's input buffer (+13.4 ps at FF). Setup in
both tester modes is +893.9 ps at SS. No hold miss needed a flow change here. The flow's hold repair
did not see the clock-gate path, though: it is ``cfg_clk``'s arrival of ``scan_en`` at a ``core_clk``
gate, which the flow constraints except, and which the tester constraints meant to except too but missed,
since their query of SE pins took register data pins only (found and mended at commit 4af3f80;
``runs/routing_time.rst``, run 17).

``make shift-timing``
---------------------

The project's shift timing script (design review S2) timed shift with ``scan_en`` free on the flow's own
SPEF. On run 13 it gave hold +24.8 ps at SS and +9.1 ps at FF. On run 14, on this machine's OpenROAD,
it failed: ``find_timing_paths`` returned no path at either corner, with ``-corner`` and with
``-scenes`` alike, while it still found all 5,167 scan flops clocked. Sign-off's shift mode now times
all that the script timed, with sign-off's own extraction and at TT too (SI hold +12.9 ps at FF against
the script's +9.1 ps on the flow's SPEF in run 13), and adds the SE pins, so the script and its target
are retired in release 1.0.1.

Layout
------

Run 14 ran the flow of release 1.0 (no stage input differs) at 12 threads instead of 8. Every figure that
sign-off records of the layout equals run 13's: 44,946 cells after synthesis, cell area 7,032.04 um2, wire
457,746 um, setup +41.0 ps at SS, power 35.87 mW (estimate), 4,578 hold buffers, and the detailed
router's marker counts after its first and third passes (33,794 and 11,780). The databases of run 13 are no longer on this machine, so they
were not compared file by file.
