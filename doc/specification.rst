===================================
Sweetbriar-VBR engine specification
===================================

Sweetbriar-VBR is the voltage-behind-reactance machine engine of a real-time drive and grid simulator. In
every 1 us simulation step it advances a group of synchronous machine models and hands the network solver
what it needs to solve the next step. For each machine the engine takes one beat of terminal voltages and
returns the 3x3 interfacing conductance and the three history currents for the next step. In the same pass it
advances the rotor fluxes, torque, speed and angle of the machine by the trapezoidal rule, and sends torque,
speed and angle to the shaft model.

The engine is one flat hard macro in ASAP7, clocked at 900 MHz, with about 50,000 placed cells and six SRAM
macros. The simulator chip carries four of them. The ports, the register map and every outcome the host or
the streams can observe are given in the interface specification. This document covers how the engine works
inside, how it is sized, and how it is placed and clocked.


Operation
=========

Machines, slots and steps
-------------------------

The engine has ``LANES`` multiply-accumulate lanes (three in this design, see section Lane count) and carries
M = 2 x ``LANES`` machines per step. Each machine gets the whole engine for one slot of S cycles. A step is
M slots, started back to back.

=========  ==========  =====  ===================  ===============
``LANES``  machines M  S      cycles per step      spare of 900
=========  ==========  =====  ===================  ===============
4          8           112    896                  4
3          6           148    888                  12
=========  ==========  =====  ===================  ===============

The spare cycles are the only throughput slack, so slots follow each other with no turnaround cycle. With
three lanes a 150-cycle slot would just fill the step, and one lost cycle per slot would give 906 cycles, so
the slot is 148.

A machine's work falls into two chains that share the lanes.

The electrical chain starts from the machine's voltage beat and ends with its last output beat. It forms the
phase currents of this step from the stored conductance and history currents, transforms them to the rotor
frame with the angle of this step, updates the rotor fluxes and subtransient voltages, and forms the history
currents for the next step. It is the latency path. The mechanical update (torque, speed with the load
torque, angle) follows it in the same slot and produces the shaft beat.

The refactor chain prepares the conductance of the next step. It needs only the angle and the magnetizing
fluxes of the last completed step, so it does not wait for this step's voltages. The angle unit interpolates
sin and cos of the angle for the Park transform, and of twice the angle predicted one step further for the
phase inductances. The saturation unit gives the saturated reactances, the lanes form the phase inductance
matrix, and the matrix is inverted by LDL^T with three reciprocals, each a table seed and one Newton step.

The schedule overlaps the two chains as a software pipeline. Slot m runs the electrical chain of machine m
and the refactor chain of machine m+1. For m = M-1 the refactor machine is machine 0 of the next step. The
refactor chain leaves its results in 15 register-file words that live across the slot boundary: the six
entries of the inverted matrix Y, the cosine and sine for the Park transform, and the rotor terms that do
not depend on the currents of the step (section Carried words). The electrical chain of the
next slot reads the old conductance G(n) of its machine from the state memory, forms the currents with it,
sends G(n+1) (a scaled copy of Y) and then writes G(n+1) over G(n). One conductance per machine is therefore
enough in state. Keeping the new one in state instead would let slot m-1 overwrite G(n) before slot m had
used it. The refactor chain reads state and parameters but writes neither, so running it again in a
prologue gives the same words.

Apart from those carried register-file words, nothing is in flight across a slot boundary. Every lane
write-back, register-file write, memory write and output push of a slot completes by the end of its last row.

Start, stop and the prologue
----------------------------

The engine starts and stops only at a step boundary. A start (CTRL.RUN set while stopped) first runs a
prologue slot. It executes the same S rows with every field of the electrical chain suppressed and machine 0
as the refactor machine, so it forms machine 0's conductance for the first step. It needs no beat and sends
nothing. Slot 0 follows. A restart always begins at machine 0, so after a stop every machine takes new
parameters from the same step. Without the prologue, a stop after slot 3 would leave machine 4's next
conductance formed from the old parameters, and machine 4 would then send an old conductance with new history
currents.

A stop request (RUN cleared) lets the current step finish. If some slots of the step are done, the engine
waits for the beats of the remaining machines and runs them, then stops. The host view of start and stop is
given in the interface specification, section Start and stop.

Slot start
----------

The sequencer checks the start conditions of a slot (interface specification, section Buffering and slot
start) in the cycle before row 0. That check cycle is the last row of the previous slot, or any cycle in
which the engine waits, so slots follow each other with no gap. A prologue needs only the engine running. At
the start the voltage beat and load torque are popped into the holding registers VA, VB, VC and TLOAD, which
the rows of the slot read as sources. Because a slot never stalls once started, the lane pipelines need no
stall input.

A register-port memory access takes only the cycle in which it is granted. The sequencer grants it in a
cycle in which no slot or prologue is in force, or in which the row in force has ``win``, and only if the
engine itself does not use that memory in that cycle. An access granted in the check cycle is therefore
finished before row 0, and it does not delay the start.

Throughput and latency
----------------------

The machine step has 178 multiply-accumulate terms against 444 lane-cycles per slot with three lanes (448 with
four), so the lanes are less than half busy and the schedule is bound by latency. The latency limit is 80
cycles from an accepted voltage beat to the transfer of beat 2, with no contention.

The ports add three cycles. A voltage beat accepted at the end of cycle c into an idle engine puts row 0 in
force in cycle c+2. A push in row r sends its beat from the next cycle, so with the output ready the beat
transfers at the end of that cycle. The latency from an accepted voltage beat to the transfer of beat 2 is
therefore the row of the last network push plus 3.

The generated schedule pushes the three network beats in rows 16, 20 and 45 with three lanes (17, 20 and 45
with four) and the shaft beat in row 86 (83). The latency is therefore 48 cycles with either lane count,
which leaves 32 cycles of the limit for later pipeline stages on the crossbar and SRAM paths. The last state
write is in row 100 (97), the last carried word is written in row 108 (98), and the window takes rows 101 to
145 (98 to 109). The lanes are 40% busy.

On the RTL the testbench measures ``latency_cycles`` = 48 with either lane count, and ``step_cycles`` = 888
with three lanes (896 with four).


Machine model
=============

Each machine is a synchronous machine in per unit, seen by the network through a voltage-behind-reactance
interface. We use the motor convention, so stator current flows into the machine, and Krause's Park
transform with the q axis at the rotor angle theta. Angles are in turns. The rotor has a field winding (fd)
and a damper (kd) on the d axis, and one damper (kq) on the q axis. X''_mq and X''_md below are the parallel
combinations of the magnetizing and rotor leakage reactances, so X''_q = X_ls + X''_mq and likewise for d.

Stator
------

The network sees the machine as i_abc(n+1) = G(n+1) v_abc(n+1) + h(n+1). The trapezoidal rule applied to the
stator flux gives A(n+1) i(n+1) = kappa v(n+1) + w(n), where kappa = omega_b dt / 2, rho = kappa r_s and A is
the phase subtransient reactance matrix plus rho I. Hence

   G(n+1) = kappa Y(n+1),   h(n+1) = Y(n+1) w(n),   Y = A^-1.

The history voltage w is kept in state and advanced by

   w(n) = w(n-1) + 2 kappa v(n) - 2 rho i(n) + K^-1(theta(n)) [d_q, d_d, 0],

where d is the drive of the rotor: the rotational voltage of the subtransient fluxes and their change over
the last step,

   d_q = -2 kappa omega psi''_d - (psi''_q(n) - psi''_q(n-1)),   d_d = 2 kappa omega psi''_q - (psi''_d(n) - psi''_d(n-1)).

We form w(n) from w(n-1) through the identity A(n) i(n) = kappa v(n) + w(n-1) instead of computing the
stator flux as X'' i in the rotor frame. The Park transform and its inverse use interpolated sine values, and
a mismatch of 1e-4 between them would remove that fraction of the stator flux every step, which acts like a
stator resistance of about 0.05 pu. Through the identity the flux bookkeeping is exact, and the interpolation
only touches the small drive term.

In the speed term omega = 1 + speed deviation, and both it and psi'' are taken from the last step. The
engine keeps d scaled by 1.5, so that the Park rows (2/3 cos, ...) serve as the inverse transform too. The
change of psi'' over the step is formed from the scaled flux increments described below.

Rotor
-----

With x = [psi_kq, psi_fd, psi_kd], the rotor obeys dx/dt = F x + E i_qd + b + S dpsi, where dpsi is the
saturation deficit (the magnetizing flux less its saturated value) of the last completed step and b holds
the field voltage. The host discretizes this by the trapezoidal rule,

   x(n) = x(n-1) + 2^-13 y(n),
   y(n) = 2^13 (I - F dt/2)^-1 [F dt x(n-1) + E dt/2 (i_qd(n-1) + i_qd(n)) + b dt + S dt dpsi],

and stores the rows of y's coefficients (parameter words 4 to 11). y is formed with 13 more fraction bits
than the flux and enters it as a term with REM_SCALE, together with the remainder of the last write-back.

The saturation unit looks up the magnetizing fluxes psi_mq, psi_md of the last step in the machine's table.
The table holds the saturated flux as slope x psi + offset per 1/8 pu segment, so

   dpsi = psi_m - (slope psi_m + signed offset),   X''_sat = (X'' - kx) + kx slope,

with kx = X''_m^2 / X_m, the change of X''_m for a small change of the magnetizing reactance. In the linear
part of the curve the slope is 1 and the offset 0, which gives dpsi = 0 and X''_sat = X''.

The new magnetizing fluxes are psi_mq = X''_mq i_q + a_kq psi_kq and psi_md = X''_md i_d + a_fd psi_fd +
a_kd psi_kd, with a_kq = X''_mq / X_lkq, a_fd = X''_md / X_lfd and a_kd = X''_md / X_lkd.

Torque, speed and angle
-----------------------

The electrical torque is T_e = (psi_md - dpsi_d) i_q - (psi_mq - dpsi_q) i_d. The stator leakage terms
cancel, so the saturated magnetizing fluxes are all it needs. With the net torque T = T_e - T_L,

   speed(n) = speed(n-1) + 2^-13 k_speed (T(n-1) + T(n)),   k_speed = 16 x 2^13 dt / (4 H),
   theta(n+1) = theta(n) + 2^-13 c_theta (1 + (speed(n-1) + speed(n)) / 32),   c_theta = 2^13 f_base dt,

where speed is the per-unit deviation from the base speed multiplied by 16. The angle unit wraps theta(n+1)
to [0, 1). The shaft beat carries T_e, speed(n) and theta(n), the angle at which this step's currents were
transformed.

Refactor chain
--------------

For machine m+1 the refactor chain forms Y(n+1) at the angle theta(n+1) = theta(n) + (theta(n) - theta(n-1)),
predicted from the stored angle and the angle step of the last step. The angle unit gives c2 and s2, the
interpolated cosine and sine of twice that angle. With X''_q and X''_d saturated as above,

   L_s = X_0/3 + (X''_q + X''_d)/3 + rho,   L_m = X_0/3 - (X''_q + X''_d)/6,   B = (X''_q - X''_d)/3,

   A_aa = L_s + B c2,                 A_bc = L_m + B c2,
   A_bb = L_s + B cos(2 theta + 2 pi/3),   A_ac = L_m + B cos(2 theta + 2 pi/3),
   A_cc = L_s + B cos(2 theta - 2 pi/3),   A_ab = L_m + B cos(2 theta - 2 pi/3),

with cos(2 theta +- 2 pi/3) = -c2/2 -+ (sqrt(3)/2) s2. A = L D L^T is factored with the pivots d1 = A_aa,
d2 = A_bb - l21 A_ab and d3 = A_cc - l31 A_ac - l32 (A_bc - l31 A_ab). Each reciprocal is the unit's seed
followed by one Newton step on the lanes, e = 2 - d seed and 1/d = seed e, and the products with 1/d are
taken as (x seed) e so that they need not wait for 1/d itself. Y = L^-T D^-1 L^-1 follows from its six
entries, for example Y_33 = 1/d3 and Y_32 = -l32 / d3.

The chain also forms the rotor terms of the next electrical chain that do not depend on its currents: the
known parts of y (the i_qd(n-1), flux, deficit and field terms), gamma = -3 kappa omega, and the parts of
d_q and d_d that follow from them. The electrical chain then needs one more term for each once i_q and i_d
are known, which is what keeps it short. It reads state and parameters but writes neither, so the prologue
can run it again for machine 0 after a stop.

Operation list
--------------

The operation list in ``model/oplist.py`` is the definition of the machine step. It gives every accumulation
with its preload, its terms in order and its write-back, and every memory, angle, saturation, seed and output
operation. The reference model executes it in order, and the schedule only chooses the lane and the cycle of
each operation.

=====  ============================================================================  ====  =====
Chain  Group                                                                         Sums  Terms
=====  ============================================================================  ====  =====
E      kappa and G(n+1) from the carried Y, beats 0 and 1                            7     7
E      phase currents i = G(n) v + h(n)                                              3     12
E      Park rows at this step's angle, i_q and i_d                                   8     16
E      saturation deficits of the last step (for the torque)                         2     4
E      flux increments y, rotor fluxes with remainders                               6     9
E      drive d, history voltage w(n), h(n+1), beat 2                                 11    23
E      magnetizing fluxes, torque, net torque                                        4     10
E      speed and angle with remainders, angle wrap, shaft beat, 14 state writes      4     8
R      Park cosine and sine at theta(n)                                              2     2
R      rotor terms known before the currents                                         12    29
R      twice the predicted angle, its cosine and sine, the shifted cosines           5     9
R      saturated reactances, L_s, L_m and B                                          6     9
R      matrix A                                                                      6     6
R      LDL^T with three seeds and Newton steps                                       15    17
R      inverse Y                                                                     15    17
=====  ============================================================================  ====  =====

In all there are 106 sums with 178 terms per machine. The electrical chain reads 9 parameter and 13 state
words of its machine and writes 14 state words. The refactor chain reads 14 parameter and 8 state words of
its machine and leaves 15 words in the register file for the next slot.

Carried words
-------------

======  ==================  ======  ==================  ======  ==================
Word    Value               Word    Value               Word    Value
======  ==================  ======  ==================  ======  ==================
31      Y_aa                26      Y_cc                21      y_kd known part
30      Y_ab                25      cos theta(n)        20      e_kq f_qi
29      Y_ac                24      sin theta(n)        19      e_fd f_fi + e_kd f_ki
28      Y_bb                23      y_kq known part     18      d_q known part
27      Y_bc                22      y_fd known part     17      d_d known part
======  ==================  ======  ==================  ======  ==================

The cosine and sine are interpolated from the sine tables. Words 0 to 16 are temporaries of the slot.

Parameter words
---------------

The host computes every parameter. Word w of machine m is at PARAM word m x 16 + w. The f coefficients are the
rows of 2^13 (I - F dt/2)^-1 times F dt (flux), E dt/2 (current), S dt (deficit) and b dt (constant).

====  =================================================  =================================================
Word  [31:0]                                             [63:32]
====  =================================================  =================================================
0     2 kappa = omega_b dt                               -2 rho = -omega_b dt r_s
1     -3 kappa / 16 (speed part of gamma)                a_kq
2     a_fd                                               a_kd
3     X''_mq                                             X''_md
4     f_qq (kq flux)                                     f_qs (kq deficit)
5     f_qi (kq current)                                  e_kq = 1.5 a_kq 2^-13
6     f_ff (fd from psi_fd)                              f_fk (fd from psi_kd)
7     f_fs (fd deficit)                                  f_fi (fd current)
8     f_fc (fd constant, the field voltage)              e_fd = 1.5 a_fd 2^-13
9     f_kf (kd from psi_fd)                              f_kk (kd from psi_kd)
10    f_ks (kd deficit)                                  f_ki (kd current)
11    f_kc (kd constant)                                 e_kd = 1.5 a_kd 2^-13
12    k_speed = 16 x 2^13 dt / (4 H)                     c_theta = 2^13 f_base dt
13    c_theta / 32                                       X_0 / 3
14    X''_q - kx_q                                       X''_d - kx_d
15    kx_q = X''_mq^2 / X_mq                             kx_d = X''_md^2 / X_md
====  =================================================  =================================================

State words
-----------

Word w of machine m is at STATE word m x 16 + w. The host loads them before the first start, including the
G(n) and h(n) that the network solver used for its first solution and the matching history voltage
w(n-1) = A(n) i(n) - kappa v(n). Remainders are raw integers in units of 2^-40.

====  =================================================  =================================================
Word  [31:0]                                             [63:32]
====  =================================================  =================================================
0     G_aa                                               G_ab
1     G_ac                                               G_bb
2     G_bc                                               G_cc
3     h_a                                                h_b
4     h_c                                                net torque T_e - T_L
5     theta (turns, [0, 1))                              theta remainder
6     speed deviation x 16                               speed remainder
7     psi_kq                                             psi_kq remainder
8     psi_fd                                             psi_fd remainder
9     psi_kd                                             psi_kd remainder
10    i_q                                                i_d
11    psi_mq                                             psi_md
12    w_a                                                w_b
13    w_c                                                angle step of the last step (2^13 turns)
14    unused                                             unused
15    unused                                             unused
====  =================================================  =================================================

Scaled units
------------

At 27 fraction bits a per-unit speed increment of about 1e-7 in one step spans only a few LSBs. The speed is
therefore kept as the per-unit deviation from the base speed multiplied by 16, which covers -1 to +1 pu. For
a machine with H = 3 s, 1 pu of torque imbalance moves it by 1.67e-7 pu per step, which is 2.67e-6 in scaled
units or 358 LSB. The angle is in turns in [0, 1). At 60 Hz it advances by 6e-5 turn per step, about 8,050
LSB.

Every integrator increment (three fluxes, speed, angle) is formed at 2^13 times its size, so it keeps 40
fraction bits when it is added with REM_SCALE, and its product coefficients keep their precision. The table
gives the half-LSB resolution of the coefficients of the default machine (X_ls = 0.15, X_mq = 1.6,
X_md = 1.7, r_fd = 0.001, H = 3 s, 60 Hz), relative to their value.

==================  ==========  ===================
Coefficient         Value       Resolution
==================  ==========  ===================
2 kappa             3.77e-4     1.0e-5
-2 rho              -1.13e-6    3.3e-3
-3 kappa / 16       -3.53e-5    1.1e-4
e_kq, e_fd, e_kd    1e-4        2e-5 to 5e-5
f_fi                6.30e-4     5.9e-6
f_fc                4.12e-3     9.0e-7
k_speed             1.09e-2     3.4e-7
c_theta             0.492       7.6e-9
other f, a, X''     1e-2 to 1   below 5e-7
==================  ==========  ===================

The stator resistance is the coarsest coefficient, at 0.33%. The inertia enters only through k_speed, which
is resolved to 3.4e-7. Unscaled, dt / (4 H) x 16 would have been 179 LSB, a resolution of 0.3%.

Accuracy
--------

``model/accuracy.py`` runs one machine on a stiff bus through the bit-exact model and through the same
operation list in double precision: exact products, no truncation, rounding or saturation, remainders of
zero, and exact reciprocals (the seed is 1/d, so the Newton step returns it unchanged). Table contents and
parameters are the same quantized words in both runs. The run is 20,000 steps of the default machine at
0.8 pu power and 0.9 power factor, with the voltage sagged to 50% from step 2,000 to step 7,000 and the
load torque stepped to -0.4 pu at step 10,000, so the machine swings through about +-4 pu of torque. The
check fails when any output differs by more than its tolerance in any step.

=================  ===============  ===========  ==============================
Output             Largest error    Tolerance    Unit
=================  ===============  ===========  ==============================
conductance        2.7e-8           1e-7         pu (entries about 1e-3)
history currents   1.9e-4           5e-4         pu (up to about 4)
torque             2.5e-4           5e-4         pu (up to about 4)
speed deviation    9.6e-8           5e-7         pu
angle              4.5e-8           2e-7         turn
psi_fd             9.3e-8           5e-7         pu
=================  ===============  ===========  ==============================

The errors grow slowly through the swing, as two nearly equal trajectories drift apart, and stay at about
1e-4 of each output's range. With the remainders dropped (``--no-remainder``) the angle error reaches
2.3e-6 turn and the check fails.

A second run shows the remainders at work on a slow integrator. A machine with an 8 s open-circuit field time
constant, at no load, gets its field voltage raised by 2% and 1e-4 pu of extra load torque. Its field flux
then grows by 2.7e-9 per step, 0.36 LSB. After 100,000 steps:

======================  ==================  =======================
Run                     psi_fd moved by     speed deviation (pu)
======================  ==================  =======================
bit-exact model         +2.7101e-4          +2.1388e-6
double precision        +2.7113e-4          +2.1381e-6
no remainders           0                   0
======================  ==================  =======================

The model follows the double-precision run to 0.05%, while the plain rounded write-back never moves either
state.


Number formats and lane arithmetic
==================================

Every value is a signed 32-bit two's complement number with 27 fraction bits (Q4.27), covering [-16, 16).
The accumulator is 48 bits with 40 fraction bits, covering [-128, 128). The arithmetic below is exact to the
bit, and the reference model implements it the same way.

One term of a lane, with operands a and b:

#. q = a x b, the exact signed 64-bit product with 54 fraction bits.
#. If the term has ``neg`` set, q = -q, still exact.
#. t = q >>> 14, an arithmetic shift and therefore a floor, leaving 40 fraction bits in 50 significant bits.

The first term of an accumulation adds the 32-bit preload p, sign-extended and shifted to 40 fraction bits:
acc = sat48((p <<< 13) + t). Every later term gives acc = sat48(acc + t). sat48 clamps to
[-2^47, 2^47 - 1]. Saturating after every term makes the order of terms matter. For example, products of
+100, +100, -100 and -20 in that order leave 7.99 in the accumulator, while -100, +100, +100, -20 leave 80,
which writes back as the largest value. The operation list therefore fixes the order of every sum.

After the last term the lane writes back r = acc >>> 13, rounded to nearest with ties to even on the 13
dropped bits, and saturated to [-2^31, 2^31 - 1]. It also keeps the remainder rem = acc - (r <<< 13), a raw
32-bit integer in units of 2^-40 in the range [-2^12, 2^12]. When the write-back saturates, rem is 0, and
the write-back sets the sticky flag STATUS.SATURATED (interface specification, section Saturation flag).
Only the write-back's saturation sets it: an accumulator that was clamped by sat48 on a term and came back
into the 32-bit range before its write-back does not.

Integrator remainders
---------------------

Rounding at write-back would stop a slow integrator short of its end value. Take a field winding with an 8 s
time constant whose excitation is raised by 2%. The first step's flux increment is 2.5e-9, which is 0.34 of
an LSB, so a rounded write-back returns the old flux every step and the flux never moves. Speed near
balance behaves the same way.

So every integrator (the three rotor fluxes, speed and angle) keeps the remainder of its write-back in a
state word and adds it back in the next step as one more term, rem x REM_SCALE. REM_SCALE is the raw value
2^14 (2^-13), so the product shifted by 14 is exactly rem in units of 2^-40. The stored value plus its
remainder then track the exact running sum, and the rounding error no longer builds up.


Units
=====

==================  ====================================  ===============================================  ==========
Unit                Module                                Job                                              Estimate
==================  ====================================  ===============================================  ==========
machine sequencer   ``vbr_sequencer``                     slot start, schedule rows, machine and step      4,000
                                                          counters, queue credits, memory arbitration
register file       ``vbr_regfile``                       32 x 32 bits, four read and two write ports,     6,000
                                                          one clock gate per word
operand crossbar    ``vbr_crossbar``                      two operands and a preload per lane, and every   6,000
                                                          other source selection
MAC lane            ``vbr_mac_lane``                      32x32 multiply, 48-bit saturating accumulate,    3,700 each
                                                          rounded and saturated write-back
angle unit          ``vbr_angle_unit``                    angle wrap, table index and fraction, sine       3,000
                                                          table reads
saturation unit     ``vbr_saturation_unit``               per-axis segment, table read, signed offset      1,500
refactor unit       ``vbr_refactor_unit``                 pivot normalization and reciprocal seed          2,500
network ports       ``vbr_net_in``, ``vbr_net_out``       input skid buffer, six-beat output queue         2,500
shaft port          ``vbr_shaft_port``                    load torque buffer, output queue                 800
register port       ``vbr_reg_port``, ``vbr_cfg_bridge``  request crossing, registers, table access        1,200
wrappers            ``vbr_sram_256x64``,                  kit macros and cells behind one interface each
                    ``vbr_sram_128x64``,
                    ``vbr_clock_gate``, ``vbr_sync``,
                    ``vbr_reset_sync``
==================  ====================================  ===============================================  ==========

With four lanes the estimates add up to 42,300 cells at synthesis. Scan, the clock tree and repair typically
add 10 to 20%, which gives 46,500 to 50,800 placed cells, in line with the 50,000 planned. With three lanes
the estimates add up to 38,600. The synthesized figures are in section Lane count.

The LDL^T sequence of the refactor chain is carried by the schedule rows. The refactor unit itself only
normalizes a pivot and looks up its reciprocal seed, and the lanes do the Newton step.

Lane pipeline
-------------

A lane has five stages: operand register, two multiplier stages, accumulate and write-back. The first
multiplier stage does radix-4 Booth encoding and the partial products with a first level of compression. The
second finishes the compressor tree in carry-save form and computes the carry out of the 14 dropped bits, so
that the floor of the product is exact. The accumulate stage takes sum, carry and accumulator (or the shifted
preload on a first term) through a 3:2 compressor, a 50-bit adder and the saturation select in one cycle.
It is the one loop that can't be pipelined, because a dependent term can issue every cycle, and it carries no
timing exception. The write-back stage rounds, saturates and forms the remainder.

All stages of a lane share one clock gate, so the accumulate loop and the stage that feeds it see no skew
between gated branches. The gate is enabled while any stage holds a term, while a write-back is due, and while
the synchronized core reset is asserted.

Reciprocal seed
---------------

The refactor unit takes a pivot D as a raw 32-bit value (d = D x 2^-27). For D < 2^23 (d below 1/16, zero and
negative values included) the seed is ``0x7FFF_FFFF``. Otherwise let p be the position of the leading one
(23 to 30) and i the eight bits below it, D[p-1:p-8]. The seed is T[i] << (38 - p), with

   T[i] = round(2^16 / (1 + (i + 0.5)/256)), rounded half up.

This is 1/d in Q4.27 taken at the middle of the table interval, so its relative error is below 2^-9. The lanes
then compute e = 2 - d x SEED and y = SEED x e, and one Newton step squares the relative error to about
2^-18. The table is generated into ``rtl/vbr_seed_pkg.sv`` by a committed script in ``model/``.


Schedule
========

A slot executes the rows 0 to S-1 of the schedule, one row per cycle. The rows are generated from the
operation list into the package ``vbr_schedule_pkg`` (``rtl/vbr_schedule_pkg.sv``), with the functions
``row_l4`` and ``row_l3`` returning the row of a slot cycle for four and three lanes. The sequencer presents
the row from flops in the cycle c in which it is in force, with the fields of the electrical chain already
cleared in a prologue.

The electrical machine of a slot is m. The refactor machine is (m+1) mod M, or 0 in the prologue. Fields
with a chain bit use the electrical machine when the bit is 0 (E) and the refactor machine when it is 1 (R).
Every output field belongs to the electrical chain.

Sources
-------

A source is named by a 6-bit code. "Visible in cycle c" is the value that a field with that code reads in
cycle c.

=======  ========================  ===========================================================
Code     Name                      Value visible in cycle c
=======  ========================  ===========================================================
0        ZERO                      0
1        ONE                       ``0x0800_0000`` (1.0)
2        TWO                       ``0x1000_0000`` (2.0)
3        HALF                      ``0x0400_0000``
4        THIRD                     ``0x02AA_AAAB``
5        TWO_THIRDS                ``0x0555_5555``
6        SQRT3_2                   ``0x06ED_9EBA``
7        INV_SQRT3                 ``0x049E_69D1``
8        REM_SCALE                 ``0x0000_4000`` (2^-13)
9-12     RF0-RF3                   register file read port k at address ``ra_k`` of this row, as
                                   it was at the start of cycle c
13-16    RES0-RES3                 lane k result register (last write-back)
17-20    REM0-REM3                 lane k remainder register (last write-back)
21, 22   ST_LO, ST_HI              state read capture, bits [31:0] and [63:32]
23, 24   PM_LO, PM_HI              parameter read capture
25, 26   SIN_VAL, SIN_SLOPE        sine table A capture, [31:0] and [63:32]
27, 28   COS_VAL, COS_SLOPE        sine table B capture
29       ANG_FRAC                  angle unit fraction
30       ANG_WRAP                  angle unit wrapped angle
31, 32   SATD_SLOPE, SATD_OFFSET   d-axis saturation capture, offset signed by the flux sign
33, 34   SATQ_SLOPE, SATQ_OFFSET   q-axis saturation capture
35       SEED                      reciprocal seed
36-38    VA, VB, VC                voltage beat of the slot
39       TLOAD                     load torque of the slot
40-63    reserved                  0, never used
=======  ========================  ===========================================================

With three lanes RES3 and REM3 read 0 and are never used.

Row fields
----------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Field
     - Meaning and timing
   * - ``iss``, ``first``, ``last``, ``neg``, ``sel_a``, ``sel_b``, ``sel_p``, ``chain`` (per lane)
     - Issue of a term in cycle c with operands ``sel_a`` and ``sel_b`` read in cycle c. ``sel_p`` is read
       only with ``first``. The term enters the accumulator at the end of c+3. With ``last`` the lane writes
       back in c+4, and RES and REM show the new values from c+5 until the lane's next write-back. A lane
       issues at most one term per cycle, and a new ``first`` may issue in the cycle after the previous
       ``last``.
   * - ``ra0``-``ra3``
     - Read addresses of the four register-file ports in cycle c.
   * - ``we``, ``wa``, ``wsrc``, ``wchain`` (ports w0, w1)
     - A write in cycle c stores the source visible in cycle c at the end of c. It is readable from c+1. The
       schedule never writes one address from both ports in one row.
   * - ``st_rd``, ``st_rd_chain``, ``st_rd_word``
     - State read of word ``machine x 16 + st_rd_word`` in cycle c. ST_LO and ST_HI show it from c+2 until
       the data of the next state read replaces them.
   * - ``st_wr``, ``st_wr_chain``, ``st_wr_word``, ``st_wlo``, ``st_whi``
     - State write in cycle c of {source ``st_whi``, source ``st_wlo``} at the end of c. A row never has
       both a state read and a state write.
   * - ``pm_rd``, ``pm_rd_chain``, ``pm_rd_word``
     - Parameter read, with the timing of a state read. The engine never writes the parameter memory.
   * - ``ang_go``, ``ang_chain``, ``ang_src``
     - Angle x taken in cycle c. The unit forms phi = x[26:0] (x modulo one turn), index = phi[26:19],
       ANG_FRAC = {5'b0, phi[18:0], 8'b0} and ANG_WRAP = {5'b0, phi}. Table A is read at index and table B
       at (index + 64) mod 256. All six results change together and show from c+3 until the next
       ``ang_go`` replaces them.
   * - ``sat_go``, ``sat_chain``, ``satd_src``, ``satq_src``
     - Fluxes psi_d and psi_q taken in cycle c. For each axis mag = abs(psi) (with -2^31 giving 2^31 - 1),
       segment = min(mag >> 24, 31), and the table word at ``machine x 32 + segment`` is read. From c+3
       SAT*_SLOPE is word[31:0], and SAT*_OFFSET is word[63:32] for psi >= 0 and its saturating negation
       otherwise.
   * - ``rcp_go``, ``rcp_chain``, ``rcp_src``
     - Pivot D taken in cycle c. SEED shows from c+3 until the next ``rcp_go`` replaces it.
   * - ``out_wr``, ``out_slot``, ``out_src``
     - Stores the source in output staging register ``out_slot`` (0 to 2 for the network values of one beat,
       3 to 5 for the shaft values) at the end of c.
   * - ``net_push``, ``shaft_push``
     - Pushes the staging registers as they are during c, so a value written in c is not included. A push
       follows its last write by at least one cycle.
   * - ``win``
     - The row belongs to the register-port window. The window is at least three consecutive rows and lies
       after the last state write of the slot. The engine makes no memory access in a window row. Because
       the angle and saturation units read their tables in the cycle after ``ang_go`` or ``sat_go``, a row
       with either field is never the row just before a window row. The sequencer also grants the register
       port only a memory that the engine does not use in that cycle.

With ``ANG_FRAC`` the sine of the angle is SIN_VAL + SIN_SLOPE x ANG_FRAC, and the cosine is
COS_VAL + COS_SLOPE x ANG_FRAC. Linear interpolation over 256 points is accurate to (2 pi/256)^2/8, about
7.5e-5. The saturated flux of an axis is slope x psi + offset.

No last term of an accumulation issues after row S - 6. Its write-back then sets STATUS.SATURATED no later
than the edge that ends the slot, so a STATUS read never shows a step count without that step's saturation.

The schedule is checked against these rules and against the reference model by ``model/check_schedule.py``
(section Verification).


Memories
========

All six memories are single-port kit macros on ``core_clk`` with no write mask. Their contents and address
maps are given in the interface specification, section Memory words.

==========  ====================  ====================  ==========================================
Memory      Macro                 Wrapper               Read by
==========  ====================  ====================  ==========================================
sat d       ``fakeram_256x64``    ``vbr_sram_256x64``   saturation unit, d axis
sat q       ``fakeram_256x64``    ``vbr_sram_256x64``   saturation unit, q axis
sine A      ``fakeram_256x64``    ``vbr_sram_256x64``   angle unit, sine
sine B      ``fakeram_256x64``    ``vbr_sram_256x64``   angle unit, cosine
param       ``fakeram7_128x64``   ``vbr_sram_128x64``   crossbar capture (PM_LO, PM_HI)
state       ``fakeram7_128x64``   ``vbr_sram_128x64``   crossbar capture (ST_LO, ST_HI), also written
==========  ====================  ====================  ==========================================

The macro pins are ``clk``, ``ce_in``, ``we_in``, ``addr_in``, ``wd_in[63:0]`` and ``rd_out[63:0]``. Read
data appears after the edge that samples the address. Every read is captured in a register beside the
crossbar or in its unit before it is used, which takes the SRAM access and the wire from the far end of the
macro row out of the lane paths. The one exception in front of a capture is the saturation unit, which
negates a segment's offset for a negative flux on the way into its capture register, so that adder stays
in the read path; the early macro clock (section Clock tree) gives that path its margin. The sine table is kept twice so that sin and cos come in one cycle.

The kit's views of these macros are typical-only abstracts, so every timing and power figure that depends
on them is an estimate. ``fakeram7_128x64`` ships no simulation model, so the project keeps one with the
same ports in ``tb/fakeram7_128x64.sv``. For power analysis each 256x64 counts 1.5 mW and each 128x64
1.0 mW.

Register port and crossing
--------------------------

The host side of the register port (``vbr_cfg_bridge``) runs on ``cfg_clk``. It captures a request in
``cfg_clk`` flops and toggles a request flag. The core side (``vbr_reg_port``) sees the flag through a
two-flop synchronizer, reads the held bundle, makes the access, and returns the read data in core flops with
an acknowledge toggle that is synchronized back. The bundle stays stable from the toggle until the
acknowledge, so it needs no synchronizer of its own. The registers (CTRL, STATUS, CONFIG, STAGING) are in the
core domain. STATUS.SATURATED is set from the lanes' saturation registers and cleared by a decoded
write to STATUS with bit 2 at 1 that the configuration reset does not suppress; a set wins over a clear in the
same cycle. STAGING has no reset and changes only on a register-port write to it or to a low half, so a
low half written before a reset of either domain pairs with the high half written after it. After power-up
it is undefined until the host writes it.

The sequencer arbitrates the memories between the schedule and the register port, with the windows given in
the interface specification, section Memory access windows.


Clocks, resets and modes
========================

Clocks
------

``core_clk`` (1.111 ns) clocks everything except the host side of the register port, which runs on
``cfg_clk`` (5.0 ns, asynchronous). The only paths between the domains are the request toggle and its held
bundle, the acknowledge toggle and its read data, and the reset synchronizers.

Clock gates (``ICGx1_ASAP7_75t_L`` behind ``vbr_clock_gate``) sit on each lane, on each register-file word,
on the angle, saturation and refactor units, and on the state and parameter capture registers, since the
lanes are idle more than half the time. With three lanes that is 40 gates. The test enable of every gate is
``scan_en``. Each gate's enable includes the synchronized reset of its domain, so that gated flops see the
edges that reset them.

Resets
------

Each domain has its own active-low reset pin. ``vbr_reset_sync`` synchronizes each pin in its own domain and
in the other domain with two flops that have no reset of their own, so assertion is synchronous as well. The
synchronized reset is active high and asserts at the second edge of its clock after the pin falls and
releases at the second edge after the pin rises. Every flop uses it as a synchronous reset. Data registers
(register-file words, accumulators, captures) are not reset, since every schedule writes them before it reads
them. STAGING is not reset either, because it must keep a low half across both resets (section Register
port and crossing). In a four-state simulation it reads as unknown until it is first written, and it drives
no control output.

The handshake flops on both sides of the register-port crossing clear while either reset is asserted.
Without this, a reset of one domain after an odd number of transfers would leave one side's toggle set, and
the other side would take it as a request or an acknowledge. A request that the host holds across a reset
is therefore made once both domains are out of reset. The effect of each reset alone on the ports is given in
the interface specification, section Resets.

Minimum reset length
--------------------

Each reset pin must stay low for at least 40 ns in functional mode, which is 8 ``cfg_clk`` cycles and 36
``core_clk`` cycles. Each pin has four synchronized copies in all: ``core_rst_n`` in the core domain
(``u_core_reset_sync``) and in the configuration domain (``u_core_reset_to_cfg``), and ``cfg_rst_n`` in the
configuration domain (``u_cfg_reset_sync``) and in the core domain (``u_cfg_reset_to_core``). Take a pin that
falls at t0 and rises at t1.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Requirement
     - Time from t0
   * - Core flops clear (synchronized reset at the second or third edge, flops at the next)
     - 4 ``core_clk`` cycles, 4.4 ns
   * - Gated core flops clear (one more edge for the clock gate to open)
     - 5 ``core_clk`` cycles, 5.6 ns
   * - Configuration flops clear, including the host side of the handshake
     - 4 ``cfg_clk`` cycles, 20 ns
   * - The request toggle has cleared before the core side of the handshake leaves reset
     - 20 ns, against a core release at t1 + 2.2 ns at the earliest

The core side always leaves reset first (by t1 + 3.3 ns, against t1 + 5 ns at the earliest for the
configuration side). Its request synchronizer must then sample a request toggle that the configuration side
has already cleared, which holds for any pulse longer than about 20 ns. On assertion the reverse race is
safe: the toggle that a reset clears changes at least two periods of its own clock after t0, and it reaches
the far side through two synchronizer flops, while the far side's copy of the same pin reaches it through two
reset synchronizer flops that sampled earlier. The far side is therefore cleared no later than it could see
the toggle change.

The lane pipelines, queues and the sequencer clear at the first edge of the reset, and an SRAM access in
flight completes in the cycle it was made, so nothing else sets the length. 40 ns gives twice the 20 ns
needed. In shift mode the synchronizers are bypassed and the pins reach the flops directly.

Modes
-----

=======  ===============================  =====================  ======================================
Mode     Clocks                           ``scan_en``,           Effect
                                          ``scan_mode``
=======  ===============================  =====================  ======================================
func     ``core_clk`` 1.111 ns,           0, 0                   normal operation
         ``cfg_clk`` 5.0 ns
shift    both 10 ns from the tester       1, 1                   scan chains shift, every clock gate
                                                                 open, reset synchronizers bypassed
capture  10 ns from the tester, one       0, 1                   stuck-at capture: flops take D, clock
         clock per capture cycle                                 gates follow their enables, reset
                                                                 synchronizers bypassed
=======  ===============================  =====================  ======================================

Every flop is scanned. The flow swaps each flop for the kit's scan flop and stitches eight chains by
location with its own script, because the kit's scan flop has only an inverted output and no asynchronous
reset. Chains 0 to 6 hold the core domain and chain 7 the configuration domain, so no chain changes clock.
The first stage of every synchronizer is stitched directly before the flop that it feeds.

The sign-off constraints are ``constraints/vbr_engine.func.sdc`` for ``func``, and for the two tester modes
``constraints/vbr_engine.shift.sdc`` or ``constraints/vbr_engine.capture.sdc`` (each holding the mode's case
analysis) read before ``constraints/vbr_engine.tester.sdc`` (clocks, budgets, resets, crossings and the scan
enable's timing); the flow uses ``constraints/vbr_engine.flow.sdc``. OpenSTA passes no clock edge through an
ICG whose test enable is held at 1, so neither the flow's constraints nor the ``shift`` mode's hold
``scan_en`` at 1: it is left free, the shift paths behind the gates are timed and get hold repair, and
``scan_en`` itself is timed from the tester into every flop's and clock gate's SE pin against that pin's own
clock, with the scan ports' 2.0 ns budget. The ``func`` and ``capture`` modes hold it at 0. Capture at
speed (launch on capture at 900 MHz) is not timed.


Timing budgets
==============

Core stages
-----------

Setup is checked at SS (0.63 V, 100 C) with 5% derates early and late. A core path has this much left for
logic:

=====================================================  ===============
Item                                                   ps
=====================================================  ===============
period                                                 1111
setup uncertainty                                      -33
scan flop clock-to-output at SS, derated               -78
setup                                                  -25
remaining                                              975
5% late derate on the rest                             -50
skew between gated branches                            -25 to -85
left for logic and wire                                840 to 900
=====================================================  ===============

Each multiplier stage and the accumulate stage is planned at 700 ps of logic, leaving 140 to 200 ps for
wire and buffering. The SRAM read (218 ps in the typical view, plus a 10% derate for a typical-only view) is
captured next to the crossbar before use, which leaves about 800 ps for up to 120 um of wire from the far end
of the macro row. Hold is checked at SS and FF with 8 ps of uncertainty.

Ports
-----

The external delays count from the mean clock arrival, and port registers of one clock arrive within 30 ps
of that mean. Inside the block a port path has the period less the external delay, the uncertainty, the
spread, the register's own setup or clock-to-output, and the derate.

==============  ========  ===========  ======  ======  ===============  =======  ===============
Port            Period    External     Unc.    Spread  Setup or clk-Q   Derate   Left for wire
==============  ========  ===========  ======  ======  ===============  =======  ===============
network in      1111      500          33      30      25               26       497
network out     1111      500          33      30      78               24       446
shaft in        1111      390          33      30      25               32       601
shaft out       1111      390          33      30      78               29       551
register port   5000      2000         150     30      78               137      2605
==============  ========  ===========  ======  ======  ===============  =======  ===============

Before the spread, the flop and the derate this is 578 ps for the network and 688 ps for the shaft ports.
Port registers stand within 20 um of their pins, so the wire and a buffer take well under 100 ps, and
every port has margin.

Threshold voltages
------------------

Synthesis maps to LVT, RVT and SLVT cells at the slow corner, with no order among them and no margin rule.
The flops are LVT, and the clock trees are built of LVT buffers. The repairs after placement, after the tree
and after global routing size cells among the same three. The ECO stage on the routed database measures the
register skew of each clock at SS as ``make figures`` does and aims at 70 ps, 15 ps inside the skew between
gated branches of section Timing budgets, with no register more than 45 ps after the mean: it moves the
clock cell nearest the root over a late branch to the next faster Vt and over an early branch to the next
slower, so long as worst hold at SS and FF stays above 10 ps or does not fall. It moves the cells of setup
paths within 10 ps of the period to the next faster Vt. SLVT is held to at most 25% of all cells for the
product's leakage budget, as ``make figures`` measures. The kit has the slow corner only at 100 C, and no
cold corner is checked, though high-Vt cells at low supply can be slower when cold (integration notes,
section Estimates and open checks).


Size and floorplan
==================

Area
----

===================================================  =================
Item                                                 um2
===================================================  =================
7,000 scan flops at 0.36 um2                         2,520
43,000 other cells at about 0.085 um2                3,655
standard cells                                       6,175
four ``fakeram_256x64`` (16.72 x 42.0 um)            2,809
two ``fakeram7_128x64`` (16.72 x 21.6 um)            722
macros                                               3,531
cells and macros                                     9,706
core at 54% utilization                              17,974
===================================================  =================

The outline is an L: a 3:2 rectangle of width W and height H with the north-east corner notched by 0.4 W x
0.35 H for the shaft model. The L covers 0.86 W H. With W = 1.5 H and 18,000 um2 this gives H = 118 um and
W = 177 um, rounded to a bounding box of 180 x 120 um with a 72 x 42 um notch.

The synthesis of the three-lane design (section Lane count) comes to 9,790 um2 of cells and macros with
scan flops. At 54% that is an L-shaped core of 18,076 um2, which gives a die of 183.87 x 122.58 um with a
73.55 x 42.93 um notch (inner corner at x = 110.32 um, y = 79.65 um) and a 2.16 um margin to the core. The
notch edges are snapped to the row grid. The placed design fills 55% of the L (run 5). The outline is fixed
at RTL freeze and never grows after that.

The die is given to ``initialize_floorplan`` as a polygon. If a later stage can't handle it, the die is the
bounding box with the notch blocked for placement and on every routing layer.

Placement
---------

The long arm of the L is the south one, under the notch. The six macros stand upright along its south
edge, flush with the core edge. Their pins are all on one vertical M4 edge, with a 6 um channel on that side
for pin access and hold buffers (the SRAM inputs need about 50 ps of hold, several buffers each). In R0 the
read data pins are in the bottom 18 um, so every macro is mirrored top to bottom (MX), which brings the read
data up towards the logic and keeps the pins on the west side. Each macro with its channel takes 22.72 um.
The channels hold only buffers, inverters, delay cells and taps. They are blocked through global
placement and through the clock tree's legalization, and released for the repairs' pin buffers. Any other
cell that a legalization moves into a channel (at the end of placement, after the tree's repair and before
global routing) is moved above its macro and legalized there with the channels blocked.

========  ====================  =================================  =============
Order     Memory                Macro, distance from the east      Height (um)
                                core edge (um)
========  ====================  =================================  =============
1 (east)  sat d                 0 to 16.7                          42.0
2         sat q                 22.7 to 39.4                       42.0
3         sine A                45.4 to 62.2                       42.0
4         sine B                68.2 to 84.9                       42.0
5         param                 90.9 to 107.6                      21.6
6         state                 113.6 to 130.3                     21.6
========  ====================  =================================  =============

The four 256x64 macros with their channels need 91 um, more than the width of the notch, so the row reaches
136.3 um from the east edge, to x = 45.4 um in the three-lane outline. The
register file, crossbar and lanes sit above the west half of the row, south-west of the notch's inner corner.
The farthest table's read pins are then about 120 um from the crossbar, which the capture register beside the
crossbar absorbs. The sequencer and refactor unit lie west of them and the network port logic along the west
edge. The shaft port logic sits at the notch's inner corner, between its two pin edges, and the register port
logic on the south edge west of the macros.

Pins
----

Pins follow the data and alternate between two layers on each edge. The table gives the edge lengths of
the four-lane outline, with the pins kept 3 to 4 um away from the corners. The three-lane outline is about 5%
smaller in each direction, which still leaves far more tracks than pins.

==========================================  ==========  ======  ===========  =======
Edge                                        Layers      Pins    Length (um)  Tracks
==========================================  ==========  ======  ===========  =======
west: network streams                       M4, M6      196     121          4,410
notch, vertical inner edge: shaft in,       M4, M6      36      39           1,420
``shaft_out_valid``, ``shaft_out_ready``
notch, horizontal inner edge:               M5, M7      96      71           2,600
``shaft_out_data``
south, west of the macros: register port,   M5, M7      103     49           1,790
clocks, resets, scan
==========================================  ==========  ======  ===========  =======

Every edge has more than fifteen tracks per pin.

Power grid
----------

Signals route on M1 to M7, and M8 and M9 carry power only. Every strap layer carries VDD and VSS as a pair
at the pitch below. The M9 straps are the block's power pins.

=====  ==========  ============  ==========  ==================================
Layer  Width (um)  Spacing (um)  Pitch (um)  Share of the layer
=====  ==========  ============  ==========  ==================================
M1     0.018                     0.54        rails along the rows
M2     0.018                     0.54        rails along the rows
M5     0.12        0.072         2.16        14%
M6     0.288       0.096         4.32        16%
M7     0.544       0.32          10.8        13%
M8     1.6         1.6           21.6        22%
M9     1.6         1.6           21.6        22%
=====  ==========  ============  ==========  ==================================

The share is the pair's width and spacing over the pitch, which leaves at least 84% of each signal layer
from M5 to M7 for routing. Over the macros, whose supply pins are M4 stripes, M5 straps at the same pitch
connect them to M6. The via arrays from M6 to M7 and from M8 to M9 use a widened cut pitch, because the
default arrays break the cut spacing of the rule deck.

Static IR drop must stay within 3% of the supply on each rail, with the macros at 1.5 mW and 1.0 mW each
(8 mW together) and the logic at the activity of the sustained workload. The 3% holds from the chip's bumps
to the cells, so it is shared out between the chip grid and the block, since their drops add. Sign-off
measures the block's drop from its M9 pins, and the chip grid keeps whatever the block leaves of the 3%
(the integration notes, section Power, give the split).

Clock tree
----------

Both clocks enter on the south edge, west of the macro row. Each gets one tree of large LVT buffers (BUFx12,
BUFx8 and BUFx4) whose wires are estimated on M5. The 40 clock gates of ``core_clk`` sit on a branch of their
own that the tree builder balances early, so that the registers behind a gate see about the same insertion
delay as the free ones. That balance is coarse, and the ECO stage evens the branches on the routed database by
Vt (section Threshold voltages). Leaf clusters hold at most 12 sinks within 25 um. Every legalization from
detailed placement on keeps 18 free sites on each side of a clock gate and 4 beside a tree buffer: each
register-file word's flops lie across the whole register file, so the 32 word gates and their root buffers
would otherwise crowd one spot at its centre, where detailed routing spent hours. Repair and legalization move
flops after the tree is built, so ``flow/scripts/clock_sinks.tcl`` moves any sink that ends up more than 20 um
from its leaf onto a nearer leaf of the same branch and depth, or onto a copy of its leaf placed beside it,
after the tree's repair and again before global routing. With extracted parasitics (run 12 eco) the 5,027
``core_clk`` registers arrive within 51.1 ps of each other at SS (303.9 to 355.0 ps) and within 45.6 ps at FF,
the 140 ``cfg_clk`` registers within 3.2 ps, and the slowest clock edge at a register is 34.2 ps at TT.

The SRAM clock pins are taken off the clock net before the tree is built, since the builder would give them
a separate macro tree that it balances apart from the registers. Afterwards each macro gets a BUFx8 of its
own, placed at the nearest cell of an inner tree net and driving the 30 to 85 um down to the clock pin at
the foot of the macro. The net is chosen so that the macro clock aims at 125 ps before the register mean
(``VBR_SRAM_CLOCK_LEAD`` in ``flow/settings/cts.mk``),
which gives the read paths into the saturation and sine logic more time. In run 12 eco the macro clocks
arrive 61 ps before the mean at SS (265.3 against 326.3 ps) and 23 ps at FF. The write inputs have ample
setup, and their hold is repaired like any other path.

After the tree the flow SDC is sourced again with ``::clock_tree_built`` set, so that the port budgets count
from the registers' mean arrival, and setup and hold are repaired at SS and FF together with margins of
25 ps for setup and 12 ps for hold and ``scan_en`` free. Run 10 showed why: its flow read +0.7 ps setup
and +10.0 ps hold where sign-off's extraction read -26.8 ps and +2.3 ps.


RTL freeze and outline
----------------------

The RTL is frozen at commit a1f98f9, with three lanes. Its synthesis gives 9,790 um2 of cells and macros
with scan flops, and the 54% starting utilization gives the outline below. The outline never grows. From the
freeze on, an RTL change needs a reason from a report, a review or a failing test, and the commit that makes it
gives that reason.

=====================================  ==========================================================================
Item                                   Value (um)
=====================================  ==========================================================================
die polygon                            (0, 0) (183.87, 0) (183.87, 79.65) (110.322, 79.65) (110.322, 122.58)
                                       (0, 122.58)
core polygon                           (2.16, 2.16) (181.71, 2.16) (181.71, 77.49) (108.162, 77.49)
                                       (108.162, 120.42) (2.16, 120.42)
bounding box                           183.87 x 122.58, 22,538.8 um2
notch                                  73.548 x 42.93, 3,157.4 um2
die area (the L)                       19,381.4 um2
core area (the L)                      18,076.2 um2
=====================================  ==========================================================================


Lane count
==========

The plan carries four lanes and accepts three once trial synthesis gives the area. The design uses three.

With four lanes the first synthesis of the full design came to 53,263 cells, and placement gave 52,519
standard cells (run 2b) before the clock tree, hold repair and routing. Those stages typically add 10 to 20%,
which would leave the final database well above the 50,000 cells planned. Three lanes remove one lane (about
5,000 cells) and a quarter of the crossbar (about 5,500), which puts synthesis near 44,000 to 46,000 cells
and the final database nearest the plan. Three lanes still carry two machines per lane, in 888 cycles per
step, and the latency stays at 48 cycles because the schedule was built for both.

The deciding run is the flow's ``make synth`` with four lanes (ORFS yosys with ABC at a 1111 ps target, the
ABC speed script, no adder map, LVT, RVT and SLVT libraries at the slow corner).

=====================================  =============================
Figure, four lanes                     Value
=====================================  =============================
standard cells, before the scan swap   53,263
flops (all swapped to scan flops)      5,569
LVT, RVT, SLVT cells                   6,569, 38,743, 7,951 (14.9%)
cell and macro area                    10,439 um2
macro area (Liberty)                   3,438 um2
sequential area                        1,624 um2
area with scan flops                   about 10,845 um2
=====================================  =============================

The schedule table itself is about 6,500 cells of the total. By module the crossbar is the one large miss. It
selects 21 destinations of 32 bits each from 40 sources as a one-hot AND-OR, and unit syntheses map it to
14,300 to 20,000 cells against 6,000 planned, while the units behind it came in well under their estimates.

The same synthesis with three lanes (run 3 of the run table, repeated as run 5) gives 45,178 cells, 5,167
flops and 9,410 um2 of cells and macros, and placement on the derived outline gives 44,325 cells with an
SLVT share of 6.9% (run 5). The clock tree, hold repair and routing typically add 10 to 20%, which brings
the final database near the 50,000 cells of the plan.


Verification
============

Reference model
---------------

A bit-exact reference model in ``model/`` follows the operation list and gives the expected beats for every
test case. It is checked in turn against a double-precision integration of the same equations
(``model/accuracy.py``, section Accuracy), so that an error in the operation list does not pass unseen.
``model/check_schedule.py`` reads the generated package, checks the row rules (the window, no memory access
in or just before a window row, one state access per row, no double write) and then runs the rows cycle by
cycle against the model on random machines, from a prologue on. At every slot start it randomizes every
register that does not carry over a slot boundary, so a gate-level simulation from a random start must agree
with the model too.

Testbench
---------

The self-checking testbench ``tb/vbr_engine_tb.sv`` is written from this specification and the interface
specification. It compares every network and shaft output beat with the model, in order, and prints these
figures:

=========================  ======================================================================
Figure                     Meaning
=========================  ======================================================================
``step_cycles``            sustained core cycles per step, with every stream valid and ready
``machines_per_lane``      M / ``LANES``, from the CONFIG register
``latency_cycles``         most core cycles from an accepted voltage beat to that machine's beat 2,
                           printed only by the run without contention
=========================  ======================================================================

Each run is one set of plusargs. Every run first loads the tables, the parameters and the state through the
register port with the engine stopped, and reads every word back. Every run ends by reading the whole
state memory and comparing it with the model's final state.

====================================  ==================================================================
Run                                   Checks
====================================  ==================================================================
``+test=workload``                    sustained steps with every stream valid and ready, throughput and
                                      the activity for power
``+test=latency``                     voltage beats offered only to an idle engine, latency
``+test=edges``                       order-dependent saturation, tiny and zero pivots, angle wrap,
                                      saturation segment clamp and negative fluxes, a lane 1 product
                                      on a rounding tie, stored speed saturated at both limits;
                                      STATUS.SATURATED through writes, a clear, both resets, a clear
                                      decoded in the cycle of a set, and each lane's saturated
                                      write-back alone between a timed clear and a timed read
``+test=midrun``                      memory writes while running, landing in every phase of a slot
``+test=restart``                     stop within a step, RUNNING polled, new parameters for several
                                      machines including machine 0, restart; RUN cleared and set
                                      again within one step, with the slots back to back
``+test=stalls``                      random valid gaps on the inputs and ready gaps on the outputs
``+test=stalls +case=reset``          the same on the case used by the reset runs
``+test=reset_core``                  core reset alone in mid-traffic, twice with different seeds
``+test=reset_cfg``                   configuration reset alone in mid-traffic
``+test=reset_both``                  both resets together
``+test=queues``                      one output stream held off for several slots at a time, so its
                                      queue fills exactly, and short network stalls that drain the
                                      network queue through its pointer wrap
====================================  ==================================================================

The reset runs use the minimum reset length from a random point of a run, sweep the reset start over every
cycle of a register-port transfer, come after odd and even numbers of transfers, and make an access in the
first cycle after the reset. After a core reset they reload the case and compare every beat again.
A third of the resets fall between the two halves of a memory write, and half of the core resets come
with a beat held on every stream (a machine partly taken, input valids held against full buffers).

Every STATUS read is held to the model's STATUS.SATURATED: a read that returns STEPS = k must show the flag
of step k, or of step k + 1 if that step has begun. The edges run also tests the flag with the engine
stopped: writes that must not clear it, a clear, and a configuration reset swept in single core cycles
across a STATUS clear, where a STAGING write at the same offsets shows the cycle in which the core decodes
with the reset asserted. It then runs the case again with some slots alone after a clear, each of which the
generator checks against the model: the prologue (sums clamped at 2^47, no saturated write-back), every slot
of the last machine (at least one) and the slots whose speed sits at a limit (that write-back alone). In the
last of these one STATUS access is launched at a chosen core cycle after the voltage beat, which the bench
gets by holding one ``cfg_clk`` edge back. Reads find the first cycle that sees the set, and a clear
launched one cycle earlier is decoded in the cycle of the set, which must win. The run prints how often
that happened (``COVER saturated_set_and_clear``) and fails if it never did. Each lane that the model shows
saturating a write-back alone in some slot then has one such slot run alone. A clear is timed to the row of
the slot's previous saturated write-back and a read to the row before its next one, each placed by its
distance in rows from the write-back that the reads found. The read must give the flag that the model gives
for the rows between the two, so a lane whose write-back never reaches the flag fails. The two accesses need
at least 40 core cycles between them, and a slot with less room is not used.

All twelve runs pass on the RTL. Each run fails on a flipped bit in an expected file or a short drive file,
and the reset runs fail on copies of the RTL without the ready gating (R7) or without the cross-domain
handshake clear (R6).

Test cases
----------

Each case is a folder ``tests/cases/NAME/`` of hex files, written by ``model/gen_cases.py`` and read by the
testbench with ``$readmemh``. Only ``status.hex`` and ``saturations.hex`` have a comment, a first line that
names their generator. The cases are for three lanes (M = 6), which is the generator's default, and
``--lanes 4`` writes them for eight machines.

===========  =======  ===========================================================================
Case         Steps    Contents
===========  =======  ===========================================================================
workload     16       full sine and saturation tables, voltage sag, torque step, unbalance and a
                      phase jump, angle moving every step
latency      3        one beat at a time
restart      6 + 6    stop, new parameters for several machines, restart
midrun       10       memory writes while running, each to a machine not used in that slot or the
                      next two
edges        5        terms +100, +100, -120 (8.0 after saturation) and the mirrored order, tiny and
                      zero first pivots, angle wrap both ways, psi = -16.0 in segment 31, a terminal
                      short circuit, a phase current on a rounding tie, speed held at +16 and -16
reset        8        a plain run that the reset runs restart from its start
===========  =======  ===========================================================================

Every case loads each table word that its run reads, so a gate-level simulation with random memory
contents agrees with the model. The files are:

====================  =============================================================================================
File                  Contents
====================  =============================================================================================
``meta.hex``          16 words of 32 bits: [0] steps before the stop (all steps if there is no stop), [1] machines
                      M, [2] steps after the restart (0 for no restart), [3] lines in ``init.hex``, [4] lines in
                      ``update.hex``, [5] writes in ``midrun.hex``, [6] lines in ``state.hex``, [7] lines in
                      ``saturations.hex``, [8..15] 0
``init.hex``          register-port writes after reset with the engine stopped, one per line as
                      {addr[13:0], data[31:0]} in 12 hex digits
``update.hex``        writes after the stop and before the restart, same format
``midrun.hex``        writes while running, {step[15:0], slot[15:0], addr (16 bits), data[31:0]} in 20 hex digits.
                      The write is made during slot ``slot`` of step ``step``, counted from 0 at the first start,
                      and the model applies it from slot+2. Writes come as low and high half pairs, three or
                      more slots apart.
``drive.hex``         one line per machine per step, before and after a restart, {T_L, v_c, v_b, v_a} in 32 hex
                      digits
``net.hex``           expected network beats, three lines of 24 hex digits per machine per step
``shaft.hex``         expected shaft beat, one line of 24 hex digits per machine per step
``state.hex``         the state memory after the last step, one 64-bit word per line in 16 hex digits
``status.hex``        STATUS.SATURATED at the end of each step, before and after a restart, one digit per line,
                      counted from the core reset; the prologue belongs to the step that follows it
``saturations.hex``   every saturated write-back of a slot, one per line as {machine step[15:0], row[7:0],
                      lane[7:0]} in 8 hex digits. Machine steps count the slots from 0 at the first start,
                      before and after a restart, and the row is the schedule row at whose end the lane
                      writes the result back. The generator runs the schedule package cycle by cycle on the
                      case for it and checks each slot's count against the model. A prologue's write-backs
                      are not listed.
====================  =============================================================================================

Other checks
------------

A scan shift simulation flushes every chain of the final netlist. A short four-state simulation (Icarus)
shows that no control output is unknown after both resets.
