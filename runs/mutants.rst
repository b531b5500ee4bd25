Mutants
=======

The sign-off mutation check (``make mutants``) draws 30 mutants over all modules and 20 more in control
logic, and the benches must catch 26 and 14 of them. With eleven runs the check passed with seven survivors.
We answered them with tests, never with RTL changes: every register-port write now checks that
``reg_rdata`` is 0 in its ack cycle, every cycle checks that neither output stream runs more than its queue
depth ahead of the other, and a new run ``+test=queues`` holds one output stream off for several slots, so
its queue must fill exactly, and holds the network output for 40 to 320 cycles at random points to drain
its queue through the pointer wrap. That left three survivors, one in the lane datapath and two in control
logic.

The change that took the reset out of STAGING also moved the control draw. The STAGING write condition in
``vbr_reg_port.sv`` is no longer drawn, and ``vbr_angle_unit.sv`` line 60 is drawn in its place.

===============  ===================  =========================  =========================  =========================
Draw             Eleven runs          Twelve runs                Twelve runs, now           Release 1.2
===============  ===================  =========================  =========================  =========================
all modules      26 of 30             29 of 30 (+1 equivalent)   30 of 30 (+1 equivalent)   30 of 30 (+1 equivalent)
control logic    17 of 20             18 of 20                   17 of 20                   17 of 20
===============  ===================  =========================  =========================  =========================

Lane 1 compressor bit
---------------------

``vbr_mac_lane.sv`` line 306 in lane 1 turns one full adder of the first tree level in column 8 into a
wire for its third input. The column lies in the 14 dropped product bits, so all it can change is the carry
out of those bits, by one unit (2^-40) in about 0.6% of random products. No case had a lane 1 sum close
enough to a rounding boundary for that unit to matter.

The edges case now moves the first voltage beat of machine 3 by a few LSBs (v_b by -53, v_c by +169) so
that its phase b current, which lane 1 sums in rows 5 to 8, lands exactly on a tie that rounds up. The
generator checks that the tie is still there whenever it writes the case. One unit less then rounds the
current down, and the torque of that machine's first shaft beat comes out one LSB off:

.. code-block:: text

   30,all,caught,test=edges,"rtl/vbr_mac_lane.sv:306: 'x ^ y' stuck at 0, in the logic of
   g_lane[1].u_lane.g_level[1].g_column[8].g_full[0].y"

Note that the name is that of the adder the wrong sum feeds. The mutated adder is the second one of level
0, whose third input is the negative flag of Booth digit 4.

Saturated write-backs and the state memory
------------------------------------------

The edges case also holds the speed of machine 3 at the top of its word and that of machine 4 at the
bottom, with a load torque that keeps pushing each one further. Every speed write-back of those machines
saturates (0x7FFF_FFFF and 0x8000_0000 on the shaft stream), so lane 0 stores a zero remainder every step.
Machine 1 takes the terms of machine 0's order test with the signs turned round, so the accumulator
saturates at -128 as well. Coverage now reaches both negative saturation branches of the lane (100% of
lines, and every branch but the scan-mode arm of the reset synchronizer).

A wrong remainder of a saturated write-back never shows on the streams while the value stays at the limit.
So every run now ends by reading the whole state memory through the register port and comparing it with
the model's state after the last step (``state.hex`` of each case). That checks every stored remainder of
every machine.

Survivors
---------

Three mutants survive, and none of them can be seen at the ports with the three-lane schedule, so no test
can catch them.

- ``vbr_mac_lane.sv`` line 430 reloads lane 0's remainder register at every edge of the lane clock instead
  of only at write-back. The register then follows the accumulator, which differs only once a later
  accumulation has started. Lane 0's remainder is read in rows 38, 51 and 85 (the psi_fd, psi_kq and speed
  remainders, each stored to state and copied to the register file), each in the first cycle in which the
  new value is visible, five cycles after the last issue. The mutant register holds the same value then,
  because it loaded from the same accumulator in the write-back cycle. No other row reads it.
- ``vbr_angle_unit.sv`` line 60 reloads the wrapped angle at every edge of the unit's clock. That clock
  runs only in the go cycle, the next two cycles and in reset, and the capture edge still loads the right
  value. The wrapped angle is read once per slot, by the state write in row 100, three cycles after its go
  in row 97, and no go comes between them.
- ``vbr_regfile.sv`` line 26 drops the synchronized reset from a register-file word's clock-gate enable, so
  the word keeps its content through a reset instead of loading port 0's data. No word has a reset value,
  and every word is written before it is read: within a slot, or for a carried word in the slot before or
  in the prologue that begins every start. ``model/check_schedule.py`` checks this rule by filling every
  word that does not carry over with random data at each slot start, and every word before the prologue.

Saturation flag
---------------

Release 1.2 adds STATUS.SATURATED. The default draw takes nothing from its lines, and its figures and
survivors are those above. Of three other draws (``--seed 1`` to ``3``, each within the bars), one takes
the core reset term of the flag (``vbr_reg_port.sv`` line 180, inverted), which the edges run catches.

Single-bit changes of the new lines were also tried on copies of the RTL: each lane's saturated write-back
stuck at 0, ``writeback_due`` or ``overflow`` stuck at 1 in every lane, the flag without its reset or without
holding its value, a clear that wins over a set, a clear without its write, decode or configuration-reset
term, and CONFIG.REVISION at 0. The edges run now catches all twelve. The clear that wins is caught only by
the clear decoded in the cycle of a set, and the clear without its configuration-reset term only by that
reset swept across a clear.

Lane 1 stuck at 0 survived until the edges run tried each lane alone. In the edges case lane 1 saturates a
write-back only in the slots of machines 0 and 1, in rows 79 and 104. Those slots also have saturated
write-backs of lane 0 in row 58 and of lane 2 in row 103, so a read after the slot found the flag set
whichever lanes had set it. The generator now writes ``saturations.hex``, the schedule row and lane of every
saturated write-back of each slot, from the schedule package run cycle by cycle on the case, and it stops if
a slot's count differs from the model's. Once the set-and-clear search has found that a read launched 84
cycles after the voltage beat is the first to see the speed write-back of row 84, the bench takes each lane
that saturates a write-back alone in some slot and runs one such slot alone. It times a clear to the row of
the slot's previous saturated write-back and a read to the row before its next one. For lane 1 that is the
slot of step 4 machine 1, with the clear at row 58 and the read at row 102, and the model gives the flag
at 1 from row 79 alone. Lane 0 gets a read at row 48 after its write-back of row 30, and lane 2 a clear at
row 79 before its write-back of row 103, so lane 2 stuck at 0 is now caught twice.

On a copy of the RTL whose register port takes lane 1's input to the flag as 0, ``signoff run
signoff/vbr_engine.toml --only bench -j 2`` fails the edges run, and every other run passes:

.. code-block:: text

   BENCH FAIL STATUS.SATURATED is 0 after a clear for row 58 and a read for row 102 of step 4 machine 1,
   the model gives 1 from lane 1's write-back in row 79 (time 54383.165 ns, core cycle 48950)

The clear and the read are 44 cycles apart. Two timed accesses need about 36 on this bench, since the
bridge waits two idle cycles after each ack and the next request must wait for two more edges, so the bench
uses no window of less than 40 cycles.

Figures from ``signoff run signoff/vbr_engine.toml --only mutants -j 4`` with signoff 1.6d and the default
draw; the other draws ran with ``-j 3``.
