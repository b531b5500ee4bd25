=================================
Sweetbriar-VBR engine interface
=================================

The engine (module ``vbr_engine``) has three interfaces. The network solver sends one beat of terminal
voltages per machine and takes back three beats of conductance and history currents. The shaft model sends
one load torque per machine and takes back torque, speed and angle. The host reaches the control
registers and all six memories through a request/acknowledge register port. The streams run on
``core_clk`` (900 MHz). The register port runs on ``cfg_clk`` (200 MHz), which is asynchronous to the core.

Every input is captured in a flop and every output is driven from a flop, so there is no combinational path
from an input to an output. The only logic after an output flop is the AND with the synchronized core reset
on ``net_in_ready`` and ``shaft_in_ready`` (see Resets).

The top has one parameter, ``LANES``, the number of multiply-accumulate lanes. It is 3 in this design, and 4
is the only other legal value. It changes no port. The host reads it, with the number of machines per step and
the slot length, from the CONFIG register.

============  =======================================
``LANES``     3 (default) or 4
machines M    6 or 8 (2 x ``LANES``)
slot S        148 or 112 core cycles
step          M x S = 888 or 896 core cycles
============  =======================================


Ports
=====

===================  ===  =====  =====  =======================================================
Port                 Dir  Width  Clock  Description
===================  ===  =====  =====  =======================================================
``core_clk``         in   1             core clock, 900 MHz (1.111 ns)
``cfg_clk``          in   1             configuration clock, 200 MHz (5.0 ns), asynchronous
``core_rst_n``       in   1             core domain reset, active low
``cfg_rst_n``        in   1             configuration domain reset, active low
``net_in_valid``     in   1      core   voltage beat offered
``net_in_ready``     out  1      core   voltage beat accepted
``net_in_data``      in   96     core   terminal voltages, see Network streams
``net_out_valid``    out  1      core   output beat offered
``net_out_ready``    in   1      core   output beat accepted
``net_out_data``     out  96     core   conductance and history currents, see Network streams
``shaft_in_valid``   in   1      core   load torque offered
``shaft_in_ready``   out  1      core   load torque accepted
``shaft_in_data``    in   32     core   load torque T_L
``shaft_out_valid``  out  1      core   shaft beat offered
``shaft_out_ready``  in   1      core   shaft beat accepted
``shaft_out_data``   out  96     core   torque, speed and angle, see Shaft streams
``reg_req``          in   1      cfg    request
``reg_we``           in   1      cfg    1 for a write, 0 for a read
``reg_addr``         in   14     cfg    32-bit word address
``reg_wdata``        in   32     cfg    write data
``reg_ack``          out  1      cfg    high for one cycle per request
``reg_rdata``        out  32     cfg    read data in the ack cycle, 0 in every other cycle
``scan_en``          in   1             scan enable, clock gate test enable
``scan_mode``        in   1             test mode, bypasses the reset synchronizers
``scan_in``          in   8             scan chain inputs (chains 0 to 6 core, 7 configuration)
``scan_out``         out  8             scan chain outputs
===================  ===  =====  =====  =======================================================

In functional operation ``scan_en`` and ``scan_mode`` must be low. The RTL leaves ``scan_in`` unconnected
and ties ``scan_out`` to 0. The chains are stitched by the physical flow.


Number format
=============

Every data word on the streams and in the memories is a signed 32-bit two's complement number with 27
fraction bits (Q4.27). Its range is [-16, 16) and one LSB is 2^-27 (about 7.45e-9). For example 1.0 is
``0x0800_0000`` and -0.5 is ``0xFC00_0000``. Values are per unit, except speed and angle, which use the
scaled units given in the specification, section Scaled units.


Streams
=======

All four streams use the same valid/ready handshake. A beat transfers at a rising edge of ``core_clk`` at
which valid and ready are both high. Once the engine raises ``net_out_valid`` or ``shaft_out_valid``, it holds
the valid and the data until the beat transfers. The engine's ready outputs may fall and rise in any cycle.
A source may lower its valid or change its data before the beat transfers, and only beats that transfer count.

No machine number travels with a beat. Within a step the machines follow in ascending order, 0 to M-1, on
every stream, and the next step starts again at machine 0. The k-th voltage beat and the k-th load torque
since the engine last started belong to the same machine.

Network streams
---------------

One voltage beat enters per machine and step.

===============  =====================================
``net_in_data``  Contents
===============  =====================================
[31:0]           v_a, phase a terminal voltage
[63:32]          v_b
[95:64]          v_c
===============  =====================================

Three beats leave per machine and step, in this order. G is the 3x3 symmetric interfacing conductance and h
the history current vector, both for the next step, so that the network solver uses
i_abc(n+1) = G(n+1) v_abc(n+1) + h(n+1).

====  ================  ================  ================
Beat  [31:0]            [63:32]           [95:64]
====  ================  ================  ================
0     G_aa              G_bb              G_cc
1     G_ab              G_ac              G_bc
2     h_a               h_b               h_c
====  ================  ================  ================

Shaft streams
-------------

One load torque enters per machine and step on ``shaft_in_data``. One beat leaves per machine and step.

==================  ==========================================
``shaft_out_data``  Contents
==================  ==========================================
[31:0]              electrical torque T_e
[63:32]             speed deviation, scaled
[95:64]             rotor angle in turns, [0, 1)
==================  ==========================================

Buffering and slot start
------------------------

The engine works on one machine at a time, in a slot of S core cycles. A slot starts only when all of these
hold in the cycle before its first row:

* the engine is running,
* a voltage beat and a load torque are waiting in the input buffers,
* the network output queue has room for three beats and the shaft output queue for one.

An output beat that transfers at the end of cycle c counts as room from cycle c+2. A register-port memory
access never delays a slot start. Once started, a slot never stalls. Its results go into the output queues, so a slow consumer only delays the
start of later slots. With every stream valid and ready, slots follow back to back and a step takes exactly
M x S core cycles.

==================  =========================
Buffer              Depth
==================  =========================
network input       2 beats
shaft input         2 load torques
network output      6 beats (two machines)
shaft output        2 beats
==================  =========================

The input buffers accept beats whenever they have room, also while the engine is stopped. Beats accepted
while the engine is stopped are used by the first slots after the next start.

Latency
-------

Without contention (engine idle, load torque present, outputs ready) beat 2 of a machine transfers at most
80 core cycles after the transfer of its voltage beat. The measured figure is given in the specification,
section Throughput and latency.


Register port
=============

Protocol
--------

The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``, and holds all four until the
cycle in which ``reg_ack`` is high. ``reg_ack`` is high for exactly one ``cfg_clk`` cycle per request. For a
read, ``reg_rdata`` carries the data in that cycle. ``reg_rdata`` is 0 in every other cycle, and in the ack
cycle of a write.

The port does not sample ``reg_req`` in the cycle after an ack. From the second cycle after the ack, a high
``reg_req`` is a new request. A host can therefore keep ``reg_req`` high and change the other fields after
each ack to make back-to-back requests.

=====  ========================================  ===========================
Cycle  Host                                      Port
=====  ========================================  ===========================
0      raises ``reg_req`` with the fields        samples the request
1..N   holds ``reg_req`` and the fields          request crosses to the core
N      sees ``reg_ack``                          ``reg_ack`` = 1, read data
N+1    lowers ``reg_req`` or sets new fields     ignores ``reg_req``
N+2    holds the new request                     samples the next request
=====  ========================================  ===========================

Requests are carried out one at a time, in the order the host makes them. The time to the ack depends on
the crossing and, for a memory access while slots run, on the wait for a window (see Memory access
windows).

Register map
------------

Addresses are 14-bit word addresses. An address outside the map is acknowledged, a write to it is ignored
and a read returns 0. The same holds for writes to the read-only registers and fields, except that a write
to STATUS with bit 2 at 1 clears STATUS.SATURATED (write one to clear).

==============  ========  =======  ==============================================
Address         Name      Access   Contents
==============  ========  =======  ==============================================
0x0000          CTRL      rw       run control
0x0001          STATUS    rw1c     engine state, step count and saturation flag
0x0002          CONFIG    ro       size and revision of this instance
0x0003          STAGING   rw       low half of the next 64-bit memory write
0x1000-0x11FF   SATD      rw       d-axis saturation table, 256 words
0x1200-0x13FF   SATQ      rw       q-axis saturation table, 256 words
0x1400-0x15FF   SINA      rw       sine table A, 256 words
0x1600-0x17FF   SINB      rw       sine table B, 256 words
0x1800-0x18FF   PARAM     rw       parameters, 128 words
0x1900-0x19FF   STATE     rw       state, 128 words
==============  ========  =======  ==============================================

Access ro is read-only, rw is read and write, and rw1c is read, with a write of 1 clearing the bit and a
write of 0 leaving it.

=======  =======  ======  =====  ===============================================================
Reg      Bits     Access  Reset  Field
=======  =======  ======  =====  ===============================================================
CTRL     [0]      rw      0      RUN, 1 runs the engine, 0 stops it at the next step boundary
CTRL     [31:1]   ro      0      reserved
STATUS   [0]      ro      0      RUNNING, the engine is not stopped
STATUS   [1]      ro      0      ACTIVE, a slot or a prologue is in progress
STATUS   [2]      rw1c    0      SATURATED, sticky: a lane's write-back has saturated since the flag
                                 was last cleared (see Saturation flag)
STATUS   [15:3]   ro      0      reserved
STATUS   [31:16]  ro      0      STEPS, steps completed since the last core reset, wraps at 2^16
CONFIG   [3:0]    ro             ``LANES``
CONFIG   [7:4]    ro             machines M
CONFIG   [23:8]   ro             slot cycles S
CONFIG   [31:24]  ro             REVISION, 1 from the revision that added STATUS.SATURATED, 0 before
STAGING  [31:0]   rw      none   staging register, kept through both resets
=======  =======  ======  =====  ===============================================================

CONFIG reads ``0x0100_9463`` with three lanes and ``0x0100_7084`` with four. The reset values are set by
the core reset. STAGING has no reset value. Neither reset changes it, and after power-up it is undefined
until the host writes it.

Saturation flag
---------------

STATUS.SATURATED tells the host that a result did not fit. It is set when any lane's write-back saturates,
that is when the rounded result lies outside [-2^31, 2^31 - 1] and the lane writes back -2^31 or 2^31 - 1
with a remainder of 0 (specification, section Arithmetic). Saturation of the 48-bit accumulator on a term
does not set it by itself: an accumulator that saturated on a term and came back into range before its
write-back does not set the flag.

* Latency. A saturating write-back writes the lane's result at a ``core_clk`` edge n. A register in the
  lane takes the event at the same edge, and the flag is set at edge n + 1. A STATUS read whose decode cycle
  (the core cycle after the synchronized request) begins at edge n + 1 or later returns the flag at 1,
  unless a clear is decoded in between. The flag never delays a step or a result.
* Steps. Every write-back of a step sets the flag no later than the edge at which STEPS counts that step,
  so a STATUS read that returns STEPS = k includes every saturation of the prologue and of steps 1 to k
  since the last clear. The schedule guarantees this: no last term of an accumulation issues after row
  S - 6 (specification, section Schedule).
* Clear. A write to STATUS with bit 2 at 1 clears the flag, and the write's other bits are ignored. A write
  with bit 2 at 0 changes nothing. A clear whose decode cycle begins at edge d removes the write-backs up
  to edge d - 1 and keeps those from edge d on, so a set in the clear's own cycle wins. A saturation
  between the host's read of STATUS and its clear is cleared with the one that the host read, as with any
  single-bit flag.
* Resets. The core reset clears the flag. The lane registers have no reset, but every write-back stage is
  cleared at the first edge of a core reset, so they hold 0 from the second edge on, and the flag is 0
  after any core reset of the specified length. The configuration reset keeps the flag, as it keeps the
  rest of STATUS. A STATUS write that the core decodes while the configuration reset is asserted in the
  core clears nothing. A clear that the host holds across a reset is carried out again after it, like any
  held request (see Requests that meet).
* After scan shift the flag is undefined until the next core reset.

The reference model gives the flag at the end of every step (``tests/cases/*/status.hex``), and the row
and lane of every saturated write-back of a slot (``saturations.hex``).

Memory words
------------

Each memory word is 64 bits wide and takes two register addresses. For a memory with base address B, word
w has its low half [31:0] at B + 2w and its high half [63:32] at B + 2w + 1.

A write to a low half only loads STAGING. A write to a high half writes the whole memory word, with
``reg_wdata`` as the high half and the current STAGING value as the low half. A read of either half reads
the memory word and returns that half. STAGING itself is written either through address 0x0003 or by a
low-half write, and keeps its value after a high-half write. It changes in no other way, so a low half
written before a reset of either domain still pairs with the high half written after it.

For example, to write ``0x0123_4567_89AB_CDEF`` into parameter word 5 (machine 0, word 5) the host writes
``0x89AB_CDEF`` to 0x180A and then ``0x0123_4567`` to 0x180B.

======  ============================  ==========================================================
Memory  Word address                  Word contents
======  ============================  ==========================================================
SATD    machine x 32 + segment        [31:0] slope, [63:32] offset, for flux >= 0
SATQ    machine x 32 + segment        as SATD, for the q axis
SINA    k = 0..255                    [31:0] sin(2 pi k/256), [63:32] sin(2 pi (k+1)/256) - sin(2 pi k/256)
SINB    k = 0..255                    same contents as SINA
PARAM   machine x 16 + word           two values, see the specification, section Parameter words
STATE   machine x 16 + word           two values, see the specification, section State words
======  ============================  ==========================================================

Segment s of a saturation table covers flux magnitudes from s/8 to (s+1)/8 per unit, and segment 31 also
covers every larger magnitude. The saturated flux is slope x psi + offset for psi >= 0. For a negative flux
the engine negates the offset, so the host loads only the positive half of the curve. Sine table B is read
a quarter turn ahead of table A to give the cosine, so both copies must hold the same contents.

Memory access windows
---------------------

Register accesses (CTRL, STATUS, CONFIG, STAGING) are made in any cycle. Memory accesses depend on the
state of the engine.

===========================================  ===============================================
Engine                                       Memory access by the register port
===========================================  ===============================================
stopped, or running with no slot active      any cycle
slot or prologue in progress                 only in the window rows of the slot
===========================================  ===============================================

The window is a run of at least three consecutive rows, all after the last state write of the slot, in
which the engine makes no memory access. Its rows are marked by the field ``win`` of the schedule package
``vbr_schedule_pkg`` (functions ``row_l4`` and ``row_l3``). Host accesses therefore never delay a slot, and
the engine never overwrites a host write within the slot in which the host write lands.

A request takes several ``cfg_clk`` cycles to cross and be acknowledged, so while slots run back to back at
most one memory access lands in each window. A host writing memory while the engine runs gets about one
64-bit word per slot, since the low half only loads STAGING and needs no window.


Start and stop
==============

After a core reset the engine is stopped, with CTRL.RUN at 0. The host loads the tables, the parameters and
every machine's state, including the conductance and history currents that the network solver used for its
first solution, and then sets RUN.

Setting RUN while the engine is stopped starts a prologue. Its row 0 is in force two core cycles after the
write's decode cycle, so a STATUS read made after the write's ack shows RUNNING = 1. The prologue is one slot of S cycles that forms
the conductance of machine 0 for the coming step. It needs no beat, sends nothing and does not count as a
step. Slot 0 (machine 0) follows as soon as its start conditions hold. STATUS.RUNNING is 1 from the start of
the prologue.

Clearing RUN stops the engine at the next step boundary. The engine samples RUN in the last row of slot
M-1, after a prologue, and in every cycle in which it waits for the beats of machine 0. If a step is in
progress, the engine keeps waiting for beats and finishes every machine of that step, then stops. If the
engine is between steps (slot M-1 done, slot 0 not yet started), it stops at once. If RUN is cleared during a
prologue, the engine stops after the prologue without running a step. STATUS.RUNNING falls after the last
row of slot M-1, and no beat of the next step is sent. If the host sets RUN again before that row, the
engine does not stop. It goes on with the next step and no prologue, and STATUS.RUNNING stays 1. CTRL.RUN
reads back what the host wrote, so STATUS.RUNNING is what tells the host that a stop has taken effect.

A restart always begins with a prologue and then machine 0. A host that needs new parameters to apply to
all machines at once stops the engine, waits for STATUS.RUNNING = 0, writes them, and sets RUN again. Every
machine then uses them from the first step after the restart.

STATUS.STEPS counts up by one when slot M-1 of a step ends.


Resets
======

Each domain has its own active-low reset pin. Each pin is synchronized in both domains and acts as a
synchronous reset. Each pin must be held low for at least 40 ns in functional mode. That is 8 ``cfg_clk``
cycles and 36 ``core_clk`` cycles, and the specification, section Resets, shows why it is enough. The two
resets can be asserted in any order and overlap in any way.

=========================  ====================================  ====================================
                           Core reset alone                      Configuration reset alone
=========================  ====================================  ====================================
engine                     stops, a slot in progress is          keeps running
                           abandoned
CTRL, STATUS               cleared                               kept
STAGING                    kept                                  kept
stream input buffers       emptied, ready low                    unaffected
stream output queues       emptied, valid low                    unaffected
register port              requests wait, no ack                 ``reg_ack`` low, the core drops a
                                                                 request it has not yet carried out
memories                   kept                                  kept
=========================  ====================================  ====================================

``net_in_ready`` and ``shaft_in_ready`` are low from the first ``core_clk`` edge at which the synchronized
core reset is asserted. That edge is the second rising edge after ``core_rst_n`` falls (the third, if the pin
falls too close to an edge). No input transfer happens while the core is in reset. ``net_out_valid`` and
``shaft_out_valid`` are low from the following edge until the reset ends.

``reg_ack`` is low from the fourth ``cfg_clk`` edge after either reset pin falls, and no ack comes until
both domains are out of reset and a request has been carried out.

A core reset that abandons a slot can leave the state words of the electrical machine of that slot partly
updated. The host reloads the state before the next start.

After a core reset the streams start over. The engine discards every beat it holds, so the rest of a
machine whose beats were partly taken never comes, and the next start begins at machine 0 of a new step.
The network solver and the shaft model must drop every beat that they hold for the engine or expect from
it. The first voltage beat and load torque they offer after the reset belong to machine 0, and the first
beats they take are beat 0 and the shaft beat of machine 0. A valid held high through the reset is
allowed. Ready stays low while the synchronized reset is asserted, so the data only has to be the beat of
machine 0 when the reset ends. A beat that transfers in the edges before the synchronized reset asserts is
discarded with the others. For example, if the reset comes after beat 0 of machine 3 was taken, with the
voltage beats of machines 5 and 6 waiting, the solver offers machine 0's voltage beat next and takes
machine 0's beat 0 next.

Scan and test modes
-------------------

In shift mode both clocks run at 10 ns from the tester, and ``scan_en`` and ``scan_mode`` are high. Every
clock gate is then open and the reset synchronizers pass the pins straight through. Chains 0 to 6 hold the
core domain flops and chain 7 the configuration domain flops. Shift and capture can change every memory
word and STAGING, so the host reloads them after any use of the test modes.


Requests that meet
==================

This table gives the outcome wherever two requests can meet on one address or resource. Where it says the
order is free, either outcome can happen and the testbench must accept both.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Host write to a parameter or state word while slots run
     - The write lands in the next window. Every engine read after that window sees the new word. A set of
       words written while running takes effect word by word, from the window in which each word lands, so
       a machine can use some new and some old values for one step.
   * - Host write to a state word that the engine also writes
     - The window lies after the last state write of its slot, so the host value is kept until the engine
       next writes that word in a later slot. A running machine's state is updated every step, so a host
       value in it acts as the starting point of the next update.
   * - Host read of a word that the engine writes
     - The read returns the word as it is in the window in which the read lands, including every engine
       write of that slot.
   * - Host write to a sine or saturation table while slots run
     - Takes effect word by word from its window, as above. Sine tables A and B are separate memories, so
       they differ between the two writes of a changed point. Tables are best changed while stopped.
   * - Memory access in the cycle before a slot or prologue would start
     - The access is made in its grant cycle and the slot starts as planned, because an access uses the
       memory only in that cycle and row 0 follows it. Only one access can be in flight.
   * - Two writes to STAGING (address 0x0003 or any low half) before a high-half write
     - The last one wins. STAGING is shared by all memories.
   * - High-half write without a preceding low-half write
     - Writes {``reg_wdata``, STAGING} with whatever STAGING holds, which is the last value loaded, also
       through a reset of either domain. Before the first STAGING write after power-up the low half is
       undefined. Consecutive high-half writes reuse the same low half.
   * - Low-half write, then a reset of either domain, then the high-half write
     - The memory word gets both halves, because STAGING keeps its value through both resets.
   * - Read of STAGING, or of a low half
     - Address 0x0003 returns STAGING. A low-half read returns the memory, never STAGING.
   * - CTRL.RUN cleared during a step
     - The step completes, with every remaining machine, and the engine then stops.
   * - CTRL.RUN set while running
     - No effect. If RUN was cleared earlier in the same step, the engine does not stop at the step boundary
       and continues with no prologue.
   * - CTRL.RUN cleared during a prologue
     - The engine stops after the prologue without running a step. The next start runs a prologue again.
   * - CTRL.RUN set while stopped
     - A prologue and then machine 0 of a new step.
   * - Request while the core is in reset
     - It waits with no ack, and is carried out once after the core reset ends.
   * - Request while the configuration domain is in reset
     - ``reg_ack`` stays low. A request the core has not yet carried out is dropped. The host must present it
       again after the reset.
   * - Request that the host holds across either reset
     - Carried out once after both domains are out of reset. If the core carried it out before the reset, it
       is carried out again. Every access but a STATUS clear gives the same result when repeated, because
       neither reset changes STAGING or the memories.
   * - STATUS clear that the host holds across a configuration reset
     - The engine keeps running through that reset, so the clear can take effect before the reset and again
       after it, and a saturation between the two is lost. After a configuration reset the host cannot tell
       whether an unacknowledged clear took effect, and should read STATUS before clearing again.
   * - Stream beat offered during a core reset
     - Not accepted. Beats that the input buffers held are discarded, as are queued output beats. The
       streams then start over at machine 0 (see Resets).
   * - Register port against the streams
     - The order is free. The two are asynchronous and the engine relates them only through the windows.
