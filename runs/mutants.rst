Mutants
=======

The sign-off mutation check (``make mutants``) draws 30 mutants over all modules and 20 more in control
logic, and the benches must catch 26 and 14 of them. With eleven runs the check passed with seven survivors.
We answered them with tests, never with RTL changes: every register-port write now checks that
``reg_rdata`` is 0 in its ack cycle, every cycle checks that neither output stream runs more than its queue
depth ahead of the other, and a new run ``+test=queues`` holds one output stream off for several slots, so
its queue must fill exactly, and holds the network output for 40 to 320 cycles at random points to drain
its queue through the pointer wrap.

===============  ===================  ===================
Draw             Eleven runs          Twelve runs
===============  ===================  ===================
all modules      26 of 30             29 of 30 (+1 equivalent)
control logic    17 of 20             18 of 20
===============  ===================  ===================

Caught now: the shaft-queue credit test in ``vbr_sequencer.sv`` line 87, a state decode in the read data of
``vbr_reg_port.sv`` line 177, and the write and read pointer wraps of ``vbr_net_out.sv`` lines 72 and 75.

Three survivors remain, and each is a listed weakness of the tests:

- ``vbr_mac_lane.sv`` line 306, a sum bit in column 8 of lane 1's compressor tree. It only changes the carry out
  of the 14 dropped product bits. In 200,000 random products on the lane alone 0.23% differ, always by one
  remainder unit (2^-40) and never in the rounded result, and the workload, midrun and edges cases end with
  identical state memories. It shows only where a write-back sits exactly on a rounding boundary.
- ``vbr_mac_lane.sv`` line 430, which reloads lane 0's remainder register in every cycle. Every read of that
  register in the three-lane schedule comes in the first cycle after its write-back, where both values agree.
  Related to it, the rule that a saturated write-back leaves a zero remainder is tested on refactor sums and
  a flux increment, but no stored integrator (flux, speed, angle) saturates in any case.
- ``vbr_regfile.sv`` line 26, the synchronized reset in a register-file word's clock-gate enable. No word has a
  reset value and every word is written before it is read in a slot, so the ports cannot see it.

Run on commit cdf459f with make mutants (signoff 1.6d, default draw).
