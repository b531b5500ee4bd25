==============================
Sweetbriar-VBR design review
==============================

The plan was reviewed before any design work, in three independent readings that had only the
requirements and the plan. Each reading hunted one kind of fault through the whole design: ordinary
operation, limits and mode changes, and budgets. A finding was kept only with a concrete failing case worked
through the plan, and the plan was changed as the fix column says. No requirement was eased.

Findings S1 to S6 came up after the plan was fixed. S1 changes the machine step, S2 and S6 the sign-off
flow, S3 and S4 the interface specification and S5 the register port, so they are listed here with the
same columns.

Findings T1 to T11 come from a reading of the STATUS.SATURATED and CONFIG.REVISION change against the
register port (read mux, write decode, both resets, the crossing of the held bundle), made before its RTL
was written. The specification text and the plan were changed as the fix column says.

Bench runs are named by their plusarg (``+test=...``) and run under the testbench ``tb/vbr_engine_tb.sv``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R1
     - high
     - After reset the host writes a table word. Memory accesses were allowed only in the idle rows of a
       running slot, and no slot runs before the first voltage beat or while the engine is stopped, so the
       ack never comes. Stopping to load new parameters hangs the same way.
     - While no slot is active the register port uses a memory in any cycle, and a slot start waits at most
       one cycle for an access in flight. CTRL.RUN is 0 after reset.
     - every bench run (all tables, parameters and state loaded and read back while stopped),
       ``+test=restart``
   * - R2
     - high
     - Slot m forms the next conductance of machine m+1. At the first step machine 0's conductance was never
       formed. A stop after slot 3 leaves machine 4's conductance built from old parameters, so after an
       update and restart machine 4 sends an old conductance with new history currents.
     - Start and stop only at a step boundary. Every start runs a prologue slot holding the refactor chain
       of machine 0 alone.
     - ``+test=restart`` (stop mid-step, new parameters for several machines, restart, every beat against
       the model)
   * - R3
     - medium
     - With one conductance per machine in state, slot m-1 stores G(n+1) of machine m before slot m reads
       G(n) to form the currents of step n.
     - The refactor results (the six entries of the inverted matrix, the Park sine and cosine, and the rotor
       terms known before the currents) are carried in register-file words across the slot boundary. The electrical chain reads the old
       conductance from state first and then writes the new one over it.
     - ``+test=workload`` (angle moves every step, so G(n) and G(n+1) differ)
   * - R4
     - medium
     - A product reaches 256 while the accumulator holds 128. Terms +100, +100, -100 leave 27.99 in the
       accumulator after saturation, and -100, +100, +100 leave 100. A three-lane schedule that reorders or
       splits a sum gives other bits than the model.
     - The machine step is one ordered list of operations with its preloads, term order and rounding
       points. The model and the schedule both follow it, and the schedule only picks the lane and cycle.
     - ``+test=edges`` (order-dependent saturation), every run compares each beat with the model,
       ``model/check_schedule.py`` runs the rows against the model
   * - R5
     - medium
     - A host write is 32 bits and a memory word 64 bits with no write mask. A window placed before the
       engine's own state write lets the engine overwrite the host word within the slot.
     - 64-bit writes go through STAGING. The window has at least three idle rows, all after the last state
       write of the slot.
     - ``+test=midrun`` (writes landing in every phase of a slot, read back and checked against the model)
   * - R6
     - high
     - A core reset alone after one completed transfer clears the core half of the toggle handshake while
       the configuration half keeps its toggles. The host then gets an ack it was not owed, or the core
       replays the last write and restarts the engine. A configuration reset alone is the mirror case. It
       shows only after an odd number of transfers.
     - Each domain takes the other's reset through a synchronizer, and the handshake flops on both sides
       clear while either reset is active. A request held across a reset is carried out after both domains
       are out of reset.
     - ``+test=reset_core``, ``+test=reset_cfg`` and ``+test=reset_both`` (odd and even transfer counts,
       reset start swept over each cycle of a transfer, an access in the first cycle after the reset)
   * - R7
     - high
     - ``net_in_ready`` and ``shaft_in_ready`` come from flops and stay high for one cycle after the
       synchronized reset asserts. With valid high the network counts a transfer that the reset discards.
     - Each ready output is its flop ANDed with the inverse of the synchronized core reset.
     - ``+test=reset_core`` (valid held high, asserts no handshake during reset)
   * - R8
     - medium
     - A synchronous reset arrives during a factorization. The reset drops the refactor unit's clock gate
       enable, so its flops see no edge and resume from their old state. At power-up they stay unknown.
     - The synchronized reset is ORed into every clock gate enable of its domain, and the minimum reset
       length gives every gated flop an edge.
     - ``+test=reset_core`` (reset at random points of a slot), gate-level bench, four-state simulation
       with no unknown control output after reset
   * - R9
     - medium
     - In shift mode ``scan_en`` holds every ICG test enable at 1 and OpenSTA passes no clock through such a
       gate. The lanes, register file words and units behind gates would be untimed in shift and get no hold
       repair, while sign-off times them at FF.
     - The flow's SDC leaves ``scan_en`` free, and so does the sign-off SDC of the ``shift`` mode since
       release 1.0.1. Release 1.0's shift SDC held it at 1 by case analysis, which left the gated flops
       unclocked at sign-off too (row S6). The ``func`` and ``capture`` SDCs hold it at 0.
     - sign-off setup and hold in ``shift`` at SS and FF over every chain (since release 1.0.1; in release
       1.0 they covered only the flops outside the clock gates), ``make check-modes`` (no unconstrained
       endpoint in ``shift`` or ``capture``), scan shift simulation through every chain (``make
       scan-flush``)
   * - R10
     - medium
     - With three lanes, six slots of 150 cycles fill the 900-cycle step exactly, and one turnaround cycle
       per slot gives 906.
     - The three-lane slot is 148 cycles (888 per step), and slots start back to back.
     - ``+test=workload`` (``FIGURE step_cycles``)
   * - R11
     - medium
     - At SS the scan flop clock-to-output (78 ps) and setup (25 ps), the 5% derate and 25 to 85 ps of skew
       between gated branches leave about 840 to 900 ps, not the 1000 ps assumed.
     - Stages are planned at 700 ps of logic, and all stages of a lane share one clock gate.
     - placed timing at SS with scan flops, gates, derates and uncertainty, with the accumulate loop
       reported on its own
   * - R12
     - low
     - Port budgets of 611 and 721 ps left out the setup uncertainty and the spread of port registers
       around the mean clock arrival.
     - Restated as 578 and 688 ps, less up to 30 ps of spread and the derate.
     - sign-off port budgets in ``func``
   * - R13
     - low
     - Four 256x64 macros with channels need 91 um, more than the 72 um notch, so the farthest table read
       pins sit about 120 um from the crossbar, not 60. In R0 the read data pins face away from the logic.
     - The macro row runs from the east edge to about x = 44 um, and the macros are mirrored top to bottom
       (MX) so that the read data faces the logic.
     - floorplan script and ``scripts/check_floorplan`` (macro orientation), placed timing of the SRAM read
       paths
   * - R14
     - low
     - A speed increment of about 1e-7 per unit per step spans only a few LSBs, so the inertia term is
       quantized by several percent. The result is still bit-exact with the model.
     - Speed is kept as the deviation times 16 and the angle in turns, increments are formed with 13 more
       fraction bits, and the model's accuracy against double precision is stated.
     - ``model/accuracy.py``, the model against the double-precision integration
   * - S1
     - high
     - Write-back rounding stops slow integrators short of equilibrium. An 8 s field time constant raised
       by 2% gives a first-step increment of 2.5e-9, which is 0.34 LSB, so round-to-nearest returns the old
       flux every step. Speed near balance behaves the same.
     - Each integrator keeps its rounding remainder in a state word and adds it back as a term of the next
       step's accumulation.
     - ``model/accuracy.py``, slow-integrator run of 100,000 steps against double precision, and its
       failure with ``--no-remainder``
   * - S2
     - medium
     - In shift mode ``scan_en`` = 1 holds every ICG test enable, so OpenSTA passes no clock edge through
       the gates and the scan hops behind them are not timed at sign-off. The flow repairs hold with
       ``scan_en`` free, but nothing checks those paths again after routing.
     - A project script times shift on the final netlist with parasitics and ``scan_en`` free, setup and
       hold at SS and FF, and fails on any violation or unclocked scan flop.
     - sign-off's own ``shift`` mode since release 1.0.1, which leaves ``scan_en`` free (row S6): setup and
       hold at SS, TT and FF over every scan input, data input and SE pin. Before it, ``make shift-timing``
       (a project script, retired in release 1.0.1) timed shift on the final netlist with the flow's
       parasitics and ``scan_en`` free; on run 10 eco it passed with setup +900.2 ps at SS and hold +18.2 ps
       at SS and +2.3 ps at FF
   * - S3
     - medium
     - No machine number travels with a beat. A core reset in mid-traffic discards the queued beats and the
       rest of a partly taken machine, and the engine starts again at machine 0, but nothing said where the
       network solver and the shaft model resume. A solver that offers the beat it held, or waits for the
       missing beats of the machine it was taking, pairs every later beat with the wrong machine.
     - The interface specification states that on a core reset both neighbours drop every beat they hold
       or expect and restart at machine 0 with its first beat. A valid held through the reset may stay high.
     - ``+test=reset_core`` and ``+test=reset_both`` (every stream holds a beat at the reset, with both
       input valids held against full buffers and a machine partly taken, then every beat after the
       restart against the model)
   * - S4
     - medium
     - Clearing RUN stops the engine only at the end of the step, and the host could not tell when that
       had happened. Parameters written right after RUN is cleared land while the step still runs, so some
       machines use them a step early, which is the R2 case again. RUN cleared and set again within one step
       had no stated outcome either.
     - STATUS.RUNNING falls after the last row of slot M-1, and the host waits for it before it writes.
       RUN set again before that row cancels the stop, with no prologue, and RUNNING stays 1.
     - ``+test=restart`` (RUN cleared inside a step, RUNNING polled, parameters of four machines including
       machine 0 written, restart compared beat by beat; RUN cleared and set again inside one step, with
       RUNNING polled at 1 and the slots back to back across the step boundary)
   * - S5
     - medium
     - STAGING was cleared by the core reset. A low half written before a core reset and its high half
       written after it, for example a high-half request held across the reset and carried out afterwards,
       wrote {``reg_wdata``, 0} into the memory word, and the host had no sign that the reset had come
       between its two writes.
     - STAGING has no reset. Neither reset changes it, so the two halves pair across either reset. After
       power-up it is undefined until the host writes it.
     - ``+test=reset_core``, ``+test=reset_cfg`` and ``+test=reset_both`` (a low half acknowledged before
       the reset and the high half written after it, then both halves and STAGING read back against the
       case), four-state simulation with no unknown control output after reset
   * - S6
     - medium
     - Release 1.0's ``shift`` SDC held ``scan_en`` at 1 by case analysis, so sign-off's shift analysis,
       with clocks propagated, passed no clock through any clock gate: 4,534 endpoints had no clock (3,181
       scan inputs, 1,350 data inputs and three scan outputs). The scan hops behind the gates were still
       timed for hold in the ``func`` mode, whose SI checks the Liberty keeps with ``scan_en`` low, but the
       scan enable itself was timed into no SE pin in any mode, and scan capture was not timed. The flow's
       stage check skipped its unconstrained-endpoint test for the shift SDC, and its ``check_setup`` test
       read an empty report in every mode: the flow's ``with_output_to_variable`` evaluated it out of scope
       and swallowed the error.
     - The ``shift`` SDC leaves ``scan_en`` free, timed from the tester with the scan ports' budget into
       every SE pin against that pin's own clock. A ``capture`` mode holds ``scan_en`` at 0 and
       ``scan_mode`` at 1 with both clocks at 100 MHz. The stage check captures ``check_setup`` itself,
       propagates the clocks and runs its unconstrained-endpoint test in every mode.
     - sign-off setup and hold in ``shift`` and ``capture`` at SS, TT and FF (run 14: shift hold +5.3 ps
       at FF, at ``scan_en`` into a clock gate's SE pin); ``make check-modes``, whose failing case is
       release 1.0's shift SDC (``tests/cases/stage_shift_gated``, 4,534 unconstrained endpoints)
   * - T1
     - low
     - The register map's Access cell ``ro, w1c`` overran its column, so the table no longer built, and the
       access codes were not defined.
     - STATUS is ``rw1c`` in a wider column, and the codes ro, rw and rw1c are defined under the table.
     - the interface specification parses with docutils at warning level
   * - T2
     - medium
     - "A set in the same core cycle as a clear wins" left open which cycle counts: the write-back's, or the
       cycle in which the flag is set one edge later. The two readings put the boundary one cycle apart.
     - The rule is given by the write-back edge n and the clear's decode edge d: a clear removes write-backs
       up to d - 1 and keeps those from d on. A saturation between the host's read and its clear is cleared
       with it, as for any one-bit flag.
     - ``+test=edges`` (one STATUS access timed to a chosen core cycle: reads find the first cycle that sees
       the set, and a clear decoded in that cycle leaves the flag at 1; the cover count
       ``saturated_set_and_clear`` must be non-zero)
   * - T3
     - medium
     - The plan's clear term had the name of the register port's existing ``clear`` (either reset). Taken by
       mistake, the configuration reset would clear the flag.
     - The term is ``saturated_clear``, a decoded STATUS write with bit 2 at 1 and the configuration reset
       low, as the CTRL write is guarded.
     - ``+test=edges`` (the flag kept through a configuration reset, and a STATUS clear whose decode meets
       that reset leaves the flag at 1)
   * - T4
     - medium
     - A STATUS clear held across a configuration reset can take effect before the reset and again after it,
       since the engine keeps running, and a saturation in between is lost. The table of requests that meet
       claimed that every repeated access gives the same result.
     - The interface specification lists the case, excludes the clear from that claim, and tells the host
       to read STATUS before clearing again after a configuration reset.
     - none in the bench, which holds no request across a configuration reset with the engine saturating;
       the case is left to the host's protocol as written
   * - T5
     - medium
     - The flag lags a write-back by one edge, and the schedule allowed a last term late enough that STEPS
       could count a step before its saturation was in the flag.
     - No last term issues after row S - 6, so the flag is set by the edge that counts the step. The
       interface specification gives the host a guarantee in terms of STEPS.
     - ``model/check_schedule.py`` (rule on the last term, seen to fail on a table with a last term in row
       143 of 148); every bench run compares each STATUS read's flag with the model at its STEPS value
   * - T6
     - medium
     - The reference model had no flag, and "the flag at the end of each step" was not defined. The bench
       wrote all ones to STATUS as a read-only check, which now clears the flag.
     - The model gives the flag after every step (``status.hex`` of each case), from the rounded value of
       every write-back since the last clear or core reset. The bench checks STATUS in full, CONFIG's
       revision, and the flag against the model.
     - every bench run (``status.hex`` of each case)
   * - T7
     - low
     - The specification said that every stage of a lane shares one clock gate. The new register must be on
       the free clock, since on the gated clock it would hold 1 and set the flag again after every clear.
     - Lane pipeline describes the register on the free clock and why.
     - ``+test=edges`` (after a clear, a prologue that clamps sums but saturates no write-back leaves the
       flag at 0); sign-off timing of the paths from the gated write-back stage into it
   * - T8
     - low
     - The lane registers have no reset, so the flag is 0 after a core reset only because the reset lasts
       more than one cycle; the text did not say so.
     - Resets in the interface specification states it, and that the flag is undefined after scan shift
       until a core reset.
     - ``+test=edges`` (the flag reads 0 after the core reset at the start and after a core reset with the
       flag at 1)
   * - T9
     - medium
     - The plan had not been checked against the spare cells: whether ``overflow`` and the STATUS and CONFIG
       decodes survive as nets, how far the lanes are from the register port, and that the floorplan check,
       the scan flush and the figures would fail on used spares.
     - The nets were found in release 1.1's netlist (``scripts/match_nets``), the change list uses 11 of
       the 84 clusters with repeaters on the two long wires, and the floorplan check, the scan flush and
       the figures know the used spares from the change list.
     - sign-off equivalence and RTL checks on the changed netlist, timing, structure, frozen; ``make
       check-floorplan-change``, ``make scan-flush`` and ``make figures``, each with a failing case
   * - T10
     - low
     - The latency bullet named core edges that the host cannot see and left out a clear in between.
     - The bullet adds the clear, and the step guarantee of T5 gives the host's view.
     - as T2 and T5
   * - T11
     - low
     - REVISION was described by a release number that the documents did not define.
     - REVISION is 1 from the revision that added STATUS.SATURATED.
     - every bench run (CONFIG read back as ``0x0100_9463``)
