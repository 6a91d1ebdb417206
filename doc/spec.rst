.. ---------------------------------------------------------------------------
.. spec.rst  Risley-CPF block specification
.. ---------------------------------------------------------------------------

==============================
Risley-CPF block specification
==============================

1 Design
========

Risley-CPF is the channel prefilter and discriminator bank of a
vector-tracking GNSS/INS receiver. One instance serves all 64 tracking
channels, between the correlator bank and the navigation processor. For each
channel and epoch it forms code, carrier-phase and frequency discriminators,
estimates noise and C/N0 from the prompt's second and fourth moments, and runs
a four-state Kalman prefilter whose gains are computed at every update. It
returns innovations, their variances, C/N0 and lock flags.

The block is built in sky130 with the sky130_fd_sc_hd cells and eight
``sky130_sram_1kbyte_1rw1r_32x256_8`` macros. Its sign-off corner is
ss_100C_1v60 at 81.84 MHz, with hold also at ff_n40C_1v95. The ports, packet
and record formats are given in the block interface document. This document
gives the function bit-exactly and the structure that implements it.

The main figures are given in the following table.

=====================================  ==============================
Item                                   Value
=====================================  ==============================
channels                               64
core clock                             81.84 MHz (12.219 ns)
navigation clock                       50 MHz, asynchronous
sustained update interval              32 core cycles per channel
covariance lanes (``LANES``)           4 (2 to 6 supported)
size at synthesis                      72,543 cells, 0.446 mm2 (run synth-01)
covariance loop, read to write-back    14 cycles or fewer
SRAM macros                            8 x 256 words x 32 bits
output FIFO                            4 records of 128 bits
=====================================  ==============================

2 Operation
===========

Epochs and configuration packets enter through a two-entry skid buffer on the
``cor_`` stream and are taken strictly in order. The head word issues when its
channel is not busy. A packet is applied when it issues. An epoch is paired
with the next epoch in the stream, if one is present and not busy, and the
pair passes through the front end (discriminators and estimators) and then the
Kalman engine. A pair that finds only one epoch runs with an empty second
half. Each update ends in one two-word record, written to the output FIFO in the
cycle in which the channel's busy bit clears, and one sideband beat that
leaves with it, so records and beats keep the order of acceptance.

A channel is busy from the cycle its epoch issues until its last write-back,
in every bank, has been performed. A second epoch of the same channel waits at
the head, so a channel never has two epochs in flight, and the stream
behind it waits too.

The Kalman engine processes a pair in eight slots of eight cycles (A-M1,
B-M1, A-M2, B-M2, A-M3, B-M3, A-T, B-T), so two channels take 64 cycles.
With epochs of six or more channels in turn arriving back to back, and ``nav_ready``
high, the block sustains one update every 32 core cycles.

3 Units
=======

The units are listed in data order in the following table, with their
instance names in ``risley_cpf``. The plan's size of about 36,000
cells assumed area-mapped arithmetic. The delay-oriented mapping needed at ss
gives 72,543 cells in 0.446 mm2, which is inside the plan's area range; the
count per unit is kept with run synth-01.

====================  =====================  =====================  ====================================================
Module                Instance               Clock gate             Function
====================  =====================  =====================  ====================================================
cpf_ingest            u_ingest               free running           skid buffer, decode, busy vector, start marks
cpf_discriminator     u_discriminator        unit gate              powers, code, Costas and frequency discriminators
cpf_reciprocal        u_reciprocal           unit gate              pipelined reciprocal, four cycles
cpf_estimator         u_estimator            unit gate              moments, noise, C/N0, R(i), lock
cpf_scheduler         u_scheduler            unit gate              slots, interlock, SRAM addresses and enables, sweep
cpf_kalman            u_kalman               unit gate              lanes, broadcast, gains, state vector arithmetic
cpf_mac_lane          u_kalman.gen_lane[j]   lane gate              multiply and three-operand covariance add
cpf_output            u_output               unit gate              record formatting, FIFO reservation
cpf_async_fifo        u_fifo                 write side gated       4 x 128 record FIFO, Gray pointers, ``nav_`` port
cpf_sram_bank         u_bank_cov0 ...        --                     macro wrapper with read register at the pins
cpf_sideband          u_sideband             unit gate              transport register and west-edge sideband register
cpf_clock_gate        --                     --                     sky130_fd_sc_hd__sdlclkp wrapper
cpf_sync              --                     --                     two-flop synchronizer
cpf_reset_sync        --                     --                     reset synchronizer with test bypass
====================  =====================  =====================  ====================================================

The SRAM banks are ``u_bank_cov0`` to ``u_bank_cov3``, ``u_bank_state``,
``u_bank_config``, ``u_bank_est0`` and ``u_bank_est1``, each holding its macro
as ``u_macro``.

4 Number formats and operations
===============================

4.1 Integers
------------

All integer operations are exact on unbounded two's complement values unless
a saturation is named. ``a >> n`` is an arithmetic shift right, which rounds
toward minus infinity, and ``sat_n(v)`` clamps v to the n-bit signed range
[-2^(n-1), 2^(n-1) - 1]. No operation rounds to nearest.

4.2 Covariance float
--------------------

Covariance entries, measurement variances, gains and reciprocals are held as
covariance floats of 24 bits: a 6-bit unsigned exponent e in bits 23:18 and an
18-bit two's complement mantissa m in bits 17:0. Bits 31:24 of a memory word
are written as zero. The value is m x 2^(e - 48). This is per-entry
power-of-two scaling, the per-entry form of the block scaling described in the
reference on bit-serial FIR filters with power-of-two coefficients, section
3.2.

A float is normalized when m = 0 and e = 0 (zero), or 2^16 <= m < 2^17, or
-2^17 <= m < -2^16. Every operation below returns a normalized float, and every float
that the block stores or passes between units is normalized, so the operations
need only be exact for normalized operands. An
exponent field f of the configuration stands for the float {e = f, m = 2^16},
whose value is 2^(f - 32). MAXF is {e = 63, m = 2^17 - 1}.

4.3 Normalization
-----------------

``norm(T, e)`` takes any integer T and integer e. Within the exponent range
it returns the float nearest below T x 2^(e - 48):

1. If T = 0 the result is zero.
2. If T lies outside [-2^17, 2^17), T becomes T >> r and e becomes e + r, for
   the smallest r that brings T inside.
3. While T is not normalized, T becomes 2T and e becomes e - 1.
4. If e < 0 the result is zero for either sign. If e > 63 the result is MAXF
   for T > 0 and {e = 63, m = -2^17} for T < 0.

4.4 Operations
--------------

The operations are defined in the following table.

==================  ==========================================================================
Operation           Definition
==================  ==========================================================================
itof(n)             norm(n, 48), for any integer n
fmul(a, b)          zero if a or b is zero; else norm((a.m x b.m) >> 17, a.e + b.e - 31)
fadd3(a, b, c)      signed sum of up to three floats, each with a sign of +1 or -1:
                    let emax be the largest exponent of the non-zero operands (zero if
                    none); each non-zero operand x gives A = (4 x.m) >> (emax - x.e);
                    a sign of -1 is applied after the alignment shift; T is the
                    signed sum of the A; the result is norm(T, emax - 2)
fshift(x, s)        x x 2^-s: zero if x is zero or x.e - s < 0, else {x.e - s, x.m}
fscale(x, f)        x x 2^(f - 32) for a configuration exponent f: zero if x is zero,
                    else norm(x.m, x.e + f - 32)
fixmul(k, r)        gain times integer: zero if k is zero, else
                    sat_24((k.m x r) >> (48 - k.e)) for k.e <= 48 and
                    sat_24((k.m x r) x 2^(k.e - 48)) above
ftoq14(x)           sat_16(x.m >> (34 - x.e)) for x.e <= 34, sat_16(x.m x 2^(x.e - 34)) above
less(a, b)          true when the value of a is below the value of b
short(x)            16-bit short float {x.e, x.m[15:6]} of a positive float
==================  ==========================================================================

4.5 Reciprocal
--------------

``recip(x)`` returns MAXF when x is zero or negative. Otherwise, with the
normalized mantissa m (2^16 <= m < 2^17):

1. i = m[15:10], and the seed is y0 = TABLE[i], where
   TABLE[i] = floor(65536 / (129 + 2i) + 1/2), a 64-entry table of values
   from 508 (i = 0) down to 257 (i = 63).
2. t = m x y0, and d = 2^26 - t.
3. y1 = y0 x d.
4. The result is norm(y1 >> 17, 63 - x.e).

One Newton step on a six-bit seed gives a result that is never above 1/x
and lies within a relative 2^-13 of it (the largest error over all mantissas
is 7.6e-5, at m = 68610). The unit accepts one operand per cycle and returns it four cycles later.

5 Discriminators
================

For an epoch with accumulations EI, EQ, PI, PQ, LI, LQ and the channel's
previous prompt PIp, PQp (zero on a first epoch), the discriminator unit
forms the following quantities exactly:

* E = EI^2 + EQ^2, L = LI^2 + LQ^2, P = PI^2 + PQ^2
* cross = PIp x PQ - PQp x PI, dot = PIp x PI + PQp x PQ

The three measurements are Q1.14 numbers (16384 stands for 1.0):

* Code, normalized early-minus-late power:
  z0 = 0 if E + L = 0, else ftoq14(fmul(itof(E - L), recip(itof(E + L)))).
* Carrier phase, normalized Costas: z1 = 0 if P = 0, else
  ftoq14(fmul(itof(PI x PQ), recip(itof(P)))). It is sin(2 phi)/2, which
  saturates at plus and minus 0.5 at 45 degrees.
* Frequency, cross over dot: z2 = 0 if cross = 0 and dot <= 0. Otherwise,
  if dot <= 0 or abs(cross) >= dot, z2 = +16384 for cross >= 0 and -16384 for
  cross < 0 (the linear range ends at 45 degrees of turn). Otherwise
  z2 = ftoq14(fmul(itof(cross), recip(itof(dot)))).

The current PI and PQ are written to the state bank as the next epoch's
previous prompt. Every division above has a guarded divisor, and a zero
reaching the reciprocal returns MAXF (finding DR-3).

6 Estimators
============

6.1 Moments
-----------

Each epoch adds p = min(P >> 15, 65535) to the sum S2 and (p x p) >> 16 to
the sum S4, and increments the window count. When the count after the
increment is N = 2^(window + 2) (4 to 32 epochs) or more, with N from the
window field in force for this epoch, the window ends in this epoch. Then
m2 = S2 >> (window + 2), m4 = S4 >> (window + 2), and S2, S4 and the count
return to zero.

6.2 Signal, noise and C/N0
--------------------------

At a window end:

1. D = 2 m2^2 - m4 x 2^16, clamped at zero below.
2. Ps = floor(sqrt(D)), the signal power estimate.
3. Pn = m2 - Ps, raised to 1 if below 1.
4. lg(x) = 16k + LOG4[f] for x >= 1, where k = floor(log2 x) and
   f = ((16x) >> k) - 16. LOG4 is 0, 1, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12,
   13, 14, 15, 15 for f = 0 to 15.
5. cn0 = 0 if Ps = 0, else the clamp to [0, 255] of
   120 + ((3 (lg(Ps) - lg(Pn))) >> 2). The unit is 0.25 dB-Hz, and 120
   stands for the 30 dB of the 1 ms epoch.
6. The smoothed value C takes cn0 at the first window end of a channel.
   Afterwards, with d = cn0 - C, C becomes the clamp to [0, 255] of
   C + (d >> a) + (d >> b), where a = smootha + 1 and the second term is
   left out when smoothb = 0 (b = a + smoothb). The smoothing constant is a
   sum of two powers of two, as in the reference on bit-serial FIR filters
   with power-of-two coefficients, section 2.

A window with Ps = 0 gives cn0 = 0, which enters the smoothing like any
other value. Outside a window end the record and the sideband carry the stored
C (0 before the first window end) and the stored locked flag, with
``lock[1]`` low.

6.3 Lock
--------

At a window end, if Ps = 0 or C < 2 lossthr, the lock counter and the locked
flag clear and ``lock[1]`` is set in this update. Otherwise, if
C >= 2 lockthr, the counter increments (saturating at 15) and the locked flag
is set when the counter is 3 or more. Between the two thresholds nothing
changes. The tests use C after the smoothing of this window end. ``lock[0]`` is the locked flag after the update.

6.4 Measurement variances
-------------------------

Until a channel's first window ends, R(0) to R(2) hold the value of
``rinit``, a deliberately large variance, so that the first epochs cannot be
accepted as precise. They are written as the float of ``rinit`` when a first
epoch takes its initial values, so a later change of ``rinit`` takes effect
at the next start. At every window end,
g = fmul(itof(Pn), recip(itof(Ps))), and R(i) becomes fscale(g, rscale_i),
raised to the float of ``rmin_i`` if it is less. The new values apply to the
update in which the window ends.

7 Kalman prefilter
==================

7.1 Model
---------

The state is x = (code phase, carrier phase, carrier frequency, frequency
rate), each a 24-bit Q9.14 number in the state bank. The measurements z0 to
z2 observe x(0) to x(2) directly (each H is a unit row), so each epoch runs
three scalar measurement updates M1, M2 and M3 for i = 0, 1, 2 and then a
time update T. The transition F is the identity with the three couplings
F(0,2) = 2^-s02, F(1,2) = 2^-s12 and F(2,3) = 2^-s23 (a shift of 15 removes
the coupling). Q is diagonal.

7.2 Measurement update Mi
-------------------------

With P the covariance read at the start of the pass and x the state after the
previous pass:

1. S = fadd3(P(i,i), R(i)); if less(S, R(i)), S = R(i).
2. y = recip(S).
3. K(j) = fmul(P(j,i), y) for j = 0 to 3. In M3 of a first epoch every K(j)
   is zero, so M3 leaves x and P exactly as M2 wrote them. S, ``var2`` and
   ``res2`` are formed as usual.
4. P(j,k) becomes fadd3(P(j,k), -fmul(K(j), P(i,k))) for all j and k, every
   product using the row i that was read.
5. Every diagonal entry P(j,j) that is less than the float of ``pmin`` is set
   to it.
6. r = sat_24(zi - x(i)), with zi sign-extended. Then x(j) becomes
   sat_24(x(j) + fixmul(K(j), r)) for all j.

The record carries sat_16(r) as ``res``\ i and short(S) as ``var``\ i. The
floor on S and on the diagonal keeps S positive when rounding drives a
strongly correlated entry below zero.

7.3 Time update T
-----------------

With a(0) = 2, a(1) = 2, a(2) = 3 and s(0) = s02, s(1) = s12, s(2) = s23:

1. G(j,k) = fadd3(P(j,k), fshift(P(a(j),k), s(j))) for j < 3, and
   G(3,k) = P(3,k). This is F P.
2. P(j,k) becomes fadd3(G(j,k), fshift(G(j,a(k)), s(k)), Q(j,j) if j = k)
   for k < 3, and fadd3(G(j,3), Q(j,j) if j = 3) for k = 3. This is
   (F P) F' + Q.
3. Every diagonal entry below the float of ``pmin`` is set to it.
4. x(j) becomes sat_24(x(j) + (x(a(j)) >> s(j))) for j < 3, all from the old
   x, and x(3) is unchanged.

A coupling with a shift of 15 omits its term, so neither fshift nor the
shift of x is formed (x >> 15 would be -1 for a negative x). Q(j,j) is the
float of q_j, or zero when q_j = 0.

Note that every shift rounds toward minus infinity, so a negative state or
C/N0 difference carries a bias of up to one LSB per step. A small negative
frequency state therefore moves the code phase by one LSB per epoch through
the F(0,2) coupling until the next code measurement corrects it.

7.4 Lanes and schedule
----------------------

Lane j owns row j of P, stored in bank cov\ j, and reads it on port 1 and
writes it back on port 0. A pass reads all four rows. In M passes row i is
broadcast to every lane. In T the column being formed is broadcast, each lane
forms one entry per cycle as the entry plus up to two shifted entries, first
along columns (G = F P) and then along its own row (times F'). All state
vector arithmetic is done in ``cpf_kalman`` beside the lanes. A lane has three
pipeline stages: the 18 x 18 product as two half products, then their sum
with the selection of the product's normalization and the carry-save rows of
the three-operand add, then the final adders and normalization. A multiply
loads the lane's gain register at the end of the second stage.

The loop of a pass is counted from the clock edge at which the macro samples
its first read to the edge at which its last write-back request is
registered. For an M pass it is given in the following table (cycle offsets
within the pass's 8-cycle slot, the first read request at offset 0).

.. list-table::
   :header-rows: 1

   * - Step
     - Offset
     - Loop cycles
   * - macro samples the read of column i
     - 1
     - 0
   * - read data at the pins, P(i,i) and R(i) aligned and added
     - 2
     - 1
   * - S normalized and floored, reciprocal request in the engine's reserved cycle
     - 3
     - 2
   * - 1/S from the reciprocal's last stage into each lane's issue register
     - 6
     - 5
   * - K(j) = P(j,i) x 1/S issued to the lanes
     - 7
     - 6
   * - products K(j) P(i,k) with K(j) from the gain register, one column per cycle
     - 9 to 12
     - 8 to 11
   * - last write-back request registered
     - 15
     - 14

A T pass reads columns 3, 2, 0, 1 at offsets 2 to 5, issues its eight lane
operations at offsets 5 to 12 and closes in 12 cycles. Every pass therefore
uses the lanes only at offsets 5 to 12. Two channels are interleaved, so
consecutive passes of one channel are at least 16 cycles apart, which covers
the 14-cycle loop with two cycles to spare, and consecutive slots never share
a lane cycle. The RTL asserts, for every pass, that its last write-back
follows its first read by at most 14 cycles, that no lane is issued twice in
one cycle, and that no SRAM address is read on port 1 and written on port 0
in the same cycle. The bank schedule and the datapath timing are given in the
micro-architecture document.

``LANES`` is a parameter of ``cpf_kalman`` over 2 to 6. Rows are assigned
to lanes in turn, and a lane with more than one row takes its operations in
consecutive cycles, so the slot grows. The schedule and loop table above are
those of ``LANES = 4``, the built value.

8 Memories
==========

The word layouts are given in the block interface document, section 5. Port
0 of every macro is used for writes and for the single-port banks' reads.
Port 1 is used only by the covariance banks, for reads. Unused port 1 inputs
of the single-port banks are tied inactive (``csb1`` high).

Read data leaves the macro after the falling clock edge, so each bank's read
register sits at the pins with no logic ahead of it and loads only in the
cycle after a read. The registers that drive ``csb0``, ``web0`` and
``csb1`` take a synchronous reset, and ``scan_en`` forces every ``csb`` high,
so neither a reset edge nor scan shifting writes a bank.

After every core reset the scheduler sweeps the 256 addresses of all eight
banks together on port 0 (256 cycles, with ``cor_ready`` low), writing the
default configuration and the initial values of the default configuration.
Every channel is then marked for a start. A start mark makes the channel's
next epoch use initial values in place of the stored covariance, state and
estimator words. The normal write-back then stores them.

9 Scheduler and hazard interlock
================================

The interlock is a 64-bit busy vector. The scheduler decides in the issue
cycle, from the busy bit of the head word's channel, whether the head issues.
A bit is set when its channel's epoch issues and cleared after the last
write-back of its T pass and of its state and estimator words. Configuration
packets wait for a busy channel in the same way. A second epoch of a channel
is therefore never lost or reordered, only delayed.

The reciprocal unit has a fixed issue pattern: in every 8-cycle slot one
cycle belongs to the Kalman engine and the others to the discriminators and
the estimator. The front end of a pair uses at most six reciprocals for the
discriminators and two for the estimators in its 64 cycles, so no request
waits.

10 Output path
==============

The output unit assembles each record and writes it to the FIFO as one
128-bit entry. The FIFO holds four records. Its write and read pointers count
records, in Gray code, and each crosses through a ``cpf_sync``. The read data
is selected by the read pointer, which only moves up to the synchronized write
pointer, so a word is read only after it has been held for at least two
``clk_nav`` edges. A word select bit in the ``clk_nav`` domain sends word 0,
then word 1. The read pointer advances when word 1 is loaded into the output
register, so word 1 of one record can wait on ``nav_data`` while four more are
queued.

When a pair enters the Kalman engine, the output unit reserves one entry for
each of its epochs, and the pair waits until the FIFO's free count exceeds
the records in flight by two. The comparison is registered, so a pair starts
at the earliest one cycle after the free count and the reservation allow it.
Reserving at the engine rather than at issue lets the front end of the next
pair run meanwhile, which keeps the rounds in which every estimator window
ends at the full rate. A record that completes while the core sees
``rst_nav_n`` asserted, through its synchronizer, is not written and its
reservation is released in the same cycle. With ``nav_ready`` high a pair's
entries are free well before the pair after next needs them.

11 Clocks, resets and modes
===========================

11.1 Clocks
-----------

The clocks and their limits are given in the following table.

=============  =================  ===============  ==================  =================
Clock          Period func, idle  Period shift     Setup uncertainty   Hold uncertainty
=============  =================  ===============  ==================  =================
``clk_core``   12.219 ns          40 ns            0.35 ns             0.04 ns
``clk_nav``    20.0 ns            40 ns            0.6 ns              0.04 ns
=============  =================  ===============  ==================  =================

The production revision raises hold uncertainty to 0.06 ns (section 15).

The only crossing of data is the output FIFO. The other crossings are the
FIFO pointers, the FIFO's reset request into the core and its answer back to
the navigation side, and the two reset inputs. Each goes through a
``cpf_sync`` and is bounded in the constraints by ``set_max_delay
-ignore_clock_latency`` of 12.0 ns with ``set_false_path -hold``.

11.2 Resets
-----------

Each domain's reset enters a ``cpf_reset_sync`` whose two flops are clocked by
that domain and have no asynchronous clear, so both assertion and release are
synchronous. The other flops of the domain that have a reset take the
synchronized reset as a synchronous reset. This times every path into the
retained FIFO pointers and storage, so an assertion edge cannot leave a
pointer half-updated. In test mode
the synchronizer is bypassed and the port drives the reset directly.
``cor_ready`` and ``nav_valid`` are gated by their domain's synchronized
reset, so they fall on the second rising edge after assertion, one edge before
the registers behind them clear.

The FIFO storage has no reset, because an entry is read only after it has
been written. The synchronizers between the two sides have no reset, so that
each side sees the other during its own reset. A core reset does not move
either FIFO pointer, so the records already in the FIFO are delivered. The
output unit raises a record's sideband beat only with its FIFO write, both
gated by the synchronized reset, and the sideband's two valid stages have no
reset and empty within two cycles, so a record written before the reset acts
keeps its beat.

A navigation reset empties the FIFO through a four-phase handshake. The read
side clears its pointer and a request flop (``read_running``) in the reset.
The core sees the request through a ``cpf_sync`` as ``w_peer_reset``, clears
the write pointer for as long as it sees it, and discards the records that
complete meanwhile. The read side sees the core's copy of the request through
a second ``cpf_sync``, and raises ``read_running`` after the release once that
copy shows the request taken. The core then stops clearing and writes from
entry zero. The read side starts reading once the copy shows the release
taken, from which point the write pointer only counts up. Each side acts on
the other's state only after the other has acted, so the order of the two
resets and the phase of the clocks do not matter. The minimum reset length
of the block interface document, section 7, covers the two synchronizers and
two edges in each domain.

11.3 Modes
----------

The modes are given in the following table.

=========  ===================================================================
Mode       Setting
=========  ===================================================================
func       ``scan_en`` = 0, ``test_mode`` = 0, both clocks at speed
idle       func with ``cor_valid`` held at 0; no epochs arrive
shift      ``scan_en`` = 1, ``test_mode`` = 1, both clocks at 25 MHz
=========  ===================================================================

12 Clock gating and idle power
==============================

Gating is in two levels. Each unit has one ``cpf_clock_gate`` at the unit,
enabled by a register of that unit one cycle ahead of its work, because a
gate is clocked early and its enable must settle early in the cycle. Leaf
gates, inferred in synthesis, serve register groups that share an enable.
Every gate's test enable is ``scan_en``. In idle only the ingest input stage,
the busy vector, the synchronizers and the ``clk_nav`` domain keep clocking.

The targets are at least 90% of flops behind a clock gate and idle
standard-cell power at most 15% of the workload's.

13 Physical design
==================

The floorplan, pin plan, power grid, clock tree and constraints are given in
the physical design document.

14 Verification
===============

The reference model (``model/``) implements sections 4 to 10 bit-exactly and
produces the expected records and sideband beats of every testbench case. The
self-checking testbench (``tb/``) is written from this specification and the
block interface document. Its runs are given in the following table.

==============  ======================================================================
Run             Content
==============  ======================================================================
workload        64 channels back to back; prints ``FIGURE update_cycles N``, the
                mean core cycles per update; the power workload
idle            no epochs, clocks running
hazard          same channel back to back, configuration to a busy channel, starts
limits          smallest window, noise-free input, noise only, 90 degree prompt turn,
                strongly correlated covariance
backpressure    ``nav_ready`` toggling and held low
reset_core      core reset alone, in mid-traffic, at the minimum length, and swept
                over the edges around a record's FIFO write
reset_nav       navigation reset alone, short and long, under full traffic
reset_both      both resets together
reset_adjacent  a navigation reset and a core reset that follow each other closely,
                never low together, with the FIFO drained at several pointer values
random          random seeds of mixed traffic
==============  ======================================================================

``update_cycles`` is the number of core cycles from the first to the last
epoch accepted in the sustained part of the workload, divided by the number
of epochs less one.

15 Production revision
======================

``risley_cpf_prod`` is an ECO on the routed ``risley_cpf`` database that
meets a hold uncertainty of 0.06 ns and a maximum transition of 1.0 ns on
every net. The clock tree, macros, pins and flops are frozen. Only added
buffers and resized cells are allowed, with at most 2% of the existing
instances moved. Setup must still be met at ss, and the ECO netlist is proved
equivalent to the base netlist.
