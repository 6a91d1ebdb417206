.. ---------------------------------------------------------------------------
.. microarchitecture.rst  Core pipeline, slot offsets and bank schedule
.. ---------------------------------------------------------------------------

=============================
Risley-CPF micro-architecture
=============================

1 Design
========

The core is a pipeline of four stages: the ingest, the front end, the pass
engine and the output. The ingest holds the correlator words and decides
every issue. The front end reads the channel words that the discriminator
and the estimator need, runs both units and writes their results back. The
pass engine (``cpf_scheduler`` sequencing, ``cpf_kalman`` datapath) runs the
eight slots of each pair. The output unit assembles the records and keeps
the FIFO reservation.

The front end holds two pair contexts, so one pair can be in its state
stage while the previous one waits for the estimator or for the engine. A
context is allocated when a pair issues and is freed when its last channel
has entered the engine. All times below are clock cycles of ``clk_core``.

2 Ingest
========

The skid buffer holds two words, head first. ``cor_ready`` comes from a
register and is high when at least one place is free after the current
cycle, gated by the synchronized core reset. The head issues in the cycle
in which the decision is taken; nothing in the decision depends on a later
cycle.

The issue rules are given in the following table.

==============================  ===============================================================
Head word                       Issues when
==============================  ===============================================================
epoch                           its channel is not busy, the state stage is idle and a
                                context is free
second word, with the head      it is an epoch, its channel differs from the head's and is not
                                busy; otherwise the pair runs with an empty second half
configuration packet            its channel is not busy and no earlier packet write is pending
==============================  ===============================================================

The epoch words stay in the skid buffer, marked in service, until the
discriminator has taken both jobs and the new prompt bytes have been
written. They then leave together. A packet leaves in its issue cycle; its
write waits in a one-entry buffer for a free cycle of the configuration
bank and goes ahead of every later read of that bank by the front end.

The busy bit of a channel is set in the issue cycle and cleared in the cycle
of the last covariance write request of its T pass, which is the last
write-back of the channel in any bank. The start mark of a channel is read
and cleared when its epoch issues.

3 Front end
===========

3.1 State stage
---------------

After an issue the state bank is read for words 0 to 3 of channel A, then
of channel B, and the new prompt bytes are then written (byte mask
``1000``) to the same words in the same order. Bits 31:24 of the words read
form the previous prompt. A start channel sends a zero previous prompt to
the discriminator. Each discriminator job is sent as soon as its four words
have been read, A before B.

3.2 Estimator stage
-------------------

The estimator takes eleven words in one cycle. They are read into one
staging register set (configuration words 0 to 3, est0 words 0 to 2, est1
words 0 to 3) for one job at a time, in job order across both contexts. A
job is sent when its staging words and its discriminator power are
present, and when fewer than two results are in flight or waiting for
write-back.

Estimator results arrive in job order and are taken into one of two
write-back buffers, because a window-end job can finish just ahead of the
next job. A buffer is written back in index order, est0 words 0 to 2 and
est1 words 0 to 3 in parallel. A job counts as ready for
the engine in the cycle after its est1 word 0 write is issued, because the
engine reads R(0) from the bank at the start of the channel's M1 slot.

4 Pass engine
=============

A pair runs 8 slots of 8 cycles for ``LANES`` from 4 to 6 and 8 slots of 16
cycles for 2 and 3, in the order A-M1, B-M1, A-M2, B-M2, A-M3, B-M3, A-T,
B-T. A slot of 16 cycles consists of two sub-slots of 8 cycles, each of
which runs the LANES = 4 schedule for the rows of one lane group (row j on
lane j mod LANES in sub-slot j div LANES). The second sub-slot repeats the
reads of its rows and of row i and uses S, 1/S and r of the first.

A new slot starts at least 8 cycles after the previous one. The first slot
of a pair starts when channel A is ready and the FIFO has room for the
pair's records (section 7). B-M1 starts when channel B is ready, so the
engine may wait between A-M1 and B-M1. Every later slot
starts 8 cycles after its predecessor, and every pass of a channel
therefore starts at least 16 cycles after its previous pass. The empty half
of a single-epoch pair occupies its slots without any access.

5 Bank schedule
===============

Offsets count from the first cycle of a slot, in which the first request
registers hold the access. The accesses of one pass are given in the
following table (M for M1 to M3 with i = 0, 1, 2, T for the time update).

======  =====================  =============================================================
Pass    Offsets                Access
======  =====================  =============================================================
M       0                      cov port 1: column i of every row of the sub-slot and of row i
M       1 to 3                 cov port 1: the other columns in ascending order
M       0 (first sub-slot)     est1: word i, R(i)
M1      0 to 2 (first)         config: words 0, 1, 2
M1      1 to 4 (first)         state: words 0 to 3 (x)
M, T    12 to 15               cov port 0: write-back of each row, in read order
T       2 to 5                 cov port 1: columns 3, 2, 0, 1 of the rows and of rows 2, 3
T       4 to 7 (first)         state: words 0 to 3 (x), byte mask ``0111``
======  =====================  =============================================================

Consecutive slots are at least 8 cycles apart, so the engine's accesses of
two passes never meet on a port. Port 1 reads and port 0 writes of one bank
in one cycle belong to different channels or to a read that precedes the
write of the same address by at least one cycle. A T pass reads at offset
2, three cycles after the last write-back request of the same channel's M3,
which is registered at offset 15 of the slot that started 16 cycles
earlier.

The front end uses each single-port bank in every cycle the engine leaves
free. The priorities of each port are given in the following table.

=========  ================================================================
Bank       Priority, highest first
=========  ================================================================
state      initialization sweep, engine, state stage
config     initialization sweep, engine, packet write, staging read
est0       initialization sweep, write-back, staging read
est1       initialization sweep, engine, write-back, staging read
cov0-3     initialization sweep, engine (no other user)
=========  ================================================================

6 Kalman datapath
=================

6.1 M pass
----------

The timing of an M pass is given in the following table. The read data of a
request in cycle n is at the pins in cycle n + 2. The reciprocal's last stage
holds its result 3 cycles after the request, a cycle ahead of the output
register. A lane loads its gain register 2 cycles after the issue of a
multiply and its result register 3 cycles after every issue.

======  ==============================================================================
Offset  Step
======  ==============================================================================
1       source of P(i,i) decoded into registers (bank i, or the initial value)
2       P(j,i), R(i) at the pins; P(i,i) and R(i) aligned, added and registered
2-5     row entries into the lane buffers (initial values on a start channel's M1)
3       S = fadd3(P(i,i), R(i)) normalized, raised to R(i); reciprocal request in the
        engine's reserved cycle
6       1/S from the reciprocal's last stage into the issue register of every lane
        (zero for M3 of a start channel); z(i) and x(i) registered
7       lane MUL: K(j) = fmul(P(j,i), 1/S); r(i) = z(i) - x(i), saturated, registered
8       K(j) into the lane's gain register; innovation and variance to the output
9-12    lane KSUB per column with K(j) from the gain register, diagonal raised to pmin
10      K(j) at the lane output, K(1) to K(3) registered for the state update
10-13   x(j) + K(j) r issued one row per cycle; x(j) written at offset 14 + j
12-15   lane results written back
======  ==============================================================================

The product K(j) r is formed in five stages: the operands are registered,
two 18 x 12 half products are formed, they are added, the sum is scaled by
2^(e - 48) and saturated, and the result is added to x(j) with saturation.
K(0) is taken from lane 0's output in the cycle it appears and K(1) to K(3)
from registers loaded in that cycle. These registers serve only the state
update, because the column ops take K(j) from the lane itself. S is formed
as a sum of two positive floats, because P(i,i) is a clamped diagonal or an
initial value and R(i) never falls below its floor. A P(i,i) that is zero
or negative gives S = R(i), which is what the floor on S gives in that case.

P(i,i) comes from the bank pins at the far edges of the band, so offset 2
only picks the source, aligns the smaller operand and adds. The one-place
normalization and the choice of R(i) follow at offset 3, where S drives the
reciprocal's input without a register between them.

1/S is taken before the reciprocal's output register, so that the gains
issue at offset 7 and reach the gain registers in time for column 0 at
offset 9. Because x(i) and z(i) are settled by offset 6, taking them a cycle
early leaves the subtraction and its saturation alone in offset 7. The
second sub-slot of LANES = 2 and 3 takes 1/S from a register per lane,
loaded at offset 6 of the first sub-slot, which holds it for eight cycles.

6.2 T pass
----------

The timing of a T pass is given in the following table.

======  ==============================================================================
Offset  Step
======  ==============================================================================
1-3     x(0), x(1), x(2) from the old x, one per cycle, each summed a cycle later
4-7     columns 3, 2, 0, 1 at the pins, loaded into the issue registers
5-8     lane ADD3: G = P + 2^-s P(a,k) for columns 3, 2, 0, 1
8-11    G entries at the lane outputs, columns 3 and 2 also into buffer slots 0, 1
9-12    lane ADD3 along the row: G(j,k) + 2^-s G(j,a(k)) + Q(j,j), raised to pmin
12-15   lane results written back
======  ==============================================================================

Each G entry goes from the lane output into the issue register in the cycle
it appears, so the row op of a column issues one cycle after its G entry
(column 3 at offset 9). The coupled entries G(j,3) and G(j,2) are read from
slots 0 and 1.

Each lane has five buffer registers. A T pass uses slots 0 and 1, and an M
pass uses slots 4, 0, 2, 3 for its four columns, so an M pass that starts 8
cycles after a T pass overwrites slot 0 only after the T pass has read it
for the last time. Row i is taken from lane i's buffer for LANES from 4 to 6
and from a separate four-entry buffer for 2 and 3.

6.3 Lane issue
--------------

Every lane input comes from an issue register of ``cpf_kalman``, loaded in
the cycle before the issue. The decode of that cycle works from a pass view
that ``cpf_kalman`` registers one cycle earlier still from the scheduler's
passes. A pass moves to the second eight cycles after its offset 7 and a
new pass starts at offset 0, so the passes two cycles ahead are known
without the scheduler's start decision. The lanes therefore see no pass
decode and no operand selection, and the lane's stage 1 starts from a
register. The RTL asserts that the registered view matches the passes.

The sources of the lane operands are given in the following table. Every
operand is loaded into the issue register in the cycle before the issue,
except K(j) of the column ops, which stays in the lane.

==========================  ======================  ===========================================
Issue                       Taken in the lane       Loaded a cycle early
==========================  ======================  ===========================================
T, G = F P (offsets 5-8)                            a, b from the pins, shift
T, along the row (9-12)                             a from the lane output, b from slot 0 or 1,
                                                    Q(j,j), shift
M, gain (7)                                         P(j,i) from slot 4, 1/S from the
                                                    reciprocal's last stage
M, columns 0-3 (9-12)       K(j), gain register     P(i,k) broadcast, P(j,k) from the slots
==========================  ======================  ===========================================

The T pass reads its columns a cycle ahead of the lane issue, so the bank
read data crosses the band into the issue registers in a cycle of its own.
Every column of an M pass is issued with op 3 (KSUB), a multiply-subtract
whose a is the lane's gain register, and the issue register's a is zero.
That register holds the product of the lane's last multiply and feeds only
stage 1, so it is placed there, while the result register also drives the
bank write data.

The op, its one-hot copy and the floor are duplicated per lane and kept
through synthesis, so that each lane is driven by its own flops. The buffer
slots are read in the cycle before the issue, which only widens the margin
that the slot order gives between a read and the next pass's overwrite. The
issue registers add no cycle to the loop, because they are loaded in the
cycle before the issue and the lane answers 3 cycles after it.

6.4 Lane datapath
-----------------

Each lane (``cpf_mac_lane``) runs fmul, the multiply-subtract of the M pass
and fadd3 in three stages and registers the result (``out_r``) at the end of
the third. Both stages of the earlier two-stage lane missed setup at global
routing by 1.2 to 2.1 ns (run place-14, recorded in ``runs/place-13.rst``),
so the lane was cut into three stages and the M pass moved its gains and
column ops a cycle earlier to keep the 14-cycle loop. The op arrives twice,
as its 2-bit code and as a one-hot copy that the issue register decodes, and
the copy drives the wide selects.

Stage 1 forms the product as two half products, a x b[17:9] with b[17:9]
signed and a x b[8:0] with b[8:0] unsigned. Bits 8:0 of the low half never
reach bit 17 of the product, so only bits 26:9 are kept. Beside the
multipliers, stage 1 does all the exponent and alignment work. For each of
the three normalization steps that the product can need (an exponent change
of -1, 0 or +1) it works out the product exponent, the largest exponent, the
alignment distance and whether the product is far. It aligns the operands of
fadd3, aligns c of a product to the exponent of step -1 and forms the shift
that brings the floor to the scale of the sum.

The stage 1 register holds the fields in the following table. A field of
3 entries holds one value for each normalization step.

====================  ======  ============================================================
Register              Bits    Content
====================  ======  ============================================================
``prod_high``         27      a x b[17:9]
``prod_low``          18      bits 26:9 of a x b[8:0]
``prod_live``         3 x 1   product nonzero with an exponent of 0 or more
``prod_saturated``    3 x 1   product exponent above 63
``prod_exp``          3 x 6   product exponent, limited to 63
``prod_fine``         3 x 2   largest exponent, less the largest exponent of step -1
``prod_sum_exp``      3 x 7   exponent of the sum, less 2
``prod_far``          3 x 1   product at least two places below the largest exponent
``prod_shift``        3 x 5   alignment distance of the product, limited to 31
``prod_u``            20      a, aligned to the largest exponent (fadd3 only)
``prod_term``         20      b scaled by 2^-s, aligned (fadd3 only)
``prod_c``            20      c, aligned
``prod_floor_shift``  5       shift of the floor to the scale of the sum
``prod_exp_add3``     7       exponent of a fadd3 sum, less 2
``prod_add3``         1       op is fadd3
``prod_negate``       1       subtraction, carry-in of the sums
``prod_gain``         1       multiply, result also loaded into the gain register
``prod_clamp``        1       result is raised to the floor
``prod_floor``        24      floor
``prod_tag``          8       tag
====================  ======  ============================================================

Stage 2 adds the two halves. The three leading bits of the product pick one
normalization step through a one-hot AND-OR select, which also picks the
product term already shifted by bit 0 of its alignment distance and inverted
for a subtraction, and c and the floor bound with their last shift of 0 to 2
places. A far product, at least two places below the largest exponent, is
shifted by the rest of its distance. The near sum, which is every fadd3 and
every product within one place of the largest exponent, is reduced by one
carry-save level to two rows. The floor test adds the inverted bound, which
is ceil(floor) - 1, to the three terms and is reduced to two rows as well.

A multiply loads the gain register (``gain_r``) at the end of stage 2 from
the selected product. Its c is zero and both operands are normalized, so the
normalized product is the result. The gain register is thus valid 2 cycles
after the multiply's issue, a cycle ahead of ``out_r``. The RTL asserts
that the operands of every multiply are normalized or zero
(``multiply_normalized``).

The stage 2 register and the gain register hold the fields in the following
table.

====================  ======  ============================================================
Register              Bits    Content
====================  ======  ============================================================
``rows_near_sum``     22      sum row of the near sum
``rows_near_carry``   22      carry row of the near sum, with the carry-in
``rows_far_w``        20      c of a far sum, with the carry-in in bit 0
``rows_far_term``     20      product term shifted by its whole distance
``rows_bound_sum``    27      sum row of the sum less the bound
``rows_bound_carry``  27      carry row of the sum less the bound
``rows_exp``          7       exponent of the sum, less 2
``rows_far``          1       far sum
``rows_clamp``        1       result is raised to the floor
``rows_floor``        24      floor
``rows_tag``          8       tag
``gain_r``            24      normalized product of the lane's last multiply
====================  ======  ============================================================

Stage 3 runs the three final adders (near sum, far sum and floor test), each
a Kogge-Stone adder. Beside the near adder, a leading-sign anticipator marks
from the two rows where the sum can first depart from its sign, and a 20-bit
count of the marks gives a shift that is exact or one short. The sum is
shifted by that count, largest step first, and its top two bits then decide
one more single-place shift. Zero, underflow and saturation are worked out
from the count for both outcomes of that last shift, so the correction only
drives the final select. A far sum needs at most a three-way normalization.
The sign of the floor test raises the result to the floor when the clamp is
set.

The lane is checked against the reference two-stage lane kept with its tests
in ``tests/lane``. Its result appears one cycle after that of the reference
lane, and its gain register is loaded in the same cycle. The checks and what
they cover are described with the tests.

6.5 Loop
--------

The loop of a pass is counted from the clock edge at which the macro
samples its first read to the edge at which the last write-back request is
registered. It is 14 cycles for an M pass and 12 for a T pass, and the RTL
asserts that it never exceeds 14 cycles for LANES = 4. The lanes are used at
offsets 5 to 12 only, so two passes 8 cycles apart never issue to one lane
in the same cycle, which the RTL also asserts.

6.6 Reciprocal issue cycles
---------------------------

The grants come from registers of the scheduler. Offset 3 of every slot
belongs to the engine; every other cycle goes to the discriminator and the
estimator in turn, the discriminator first after reset. While no slot runs,
the two alternate in every cycle.

7 Output
========

The record fields of a channel are taken one cycle after its M1 slot
starts: the channel and start flag from the slot, C/N0, lock, window end and
sequence from the front-end context. Each M pass adds its innovation and
variance at offset 8 of its first sub-slot. The record is written to the
FIFO as one 128-bit entry in the cycle after the last covariance write-back
of the channel's T pass, which is also the cycle in which its busy bit
clears, so a record marks the end of its update.

The sideband beat leaves with the record, whether the record is written or
discarded. Its channel, C/N0 and lock are taken from the record word 0 and
pass through the transport register of ``cpf_sideband`` to its west-edge
register. Beats and records therefore keep one order, the order of
acceptance. The beat, like the FIFO write, is gated by the core's synchronized
reset, and the two valid stages of ``cpf_sideband`` have no reset, so a record
written before a core reset acts keeps its beat, and a record not written
has none.

The reservation counter counts records between the start of their pair in the
engine and their write. A pair enters the engine only when ``w_free`` is at
least two above the counter, and then adds one record per epoch. A write or a
discard removes one. The comparison is registered next to the FIFO, so the
scheduler sees the free count and the counter of the cycle before. This never
admits a pair that the current figures would refuse. Two pairs never enter in
consecutive cycles, because a slot lasts at least eight cycles, and a write
lowers the free count and the counter in the same cycle. A read or a discard
only adds room, which the scheduler then sees one cycle late. Taking the
reservation at the engine rather than at the issue lets the front end of the
next pair run while the records of the pair before are still in the FIFO,
which keeps window-end rounds, where the estimator takes longer, at the full
rate. A record is discarded when the FIFO reports the navigation side in
reset, or when it has no free entry, which can happen only in the cycles in
which a navigation reset reaches the core. While the navigation side is in reset,
pairs enter the engine without the room check, so channel states keep
advancing.

8 Initialization sweep
======================

After a core reset the scheduler writes address n of every bank in cycle n
of the sweep (256 cycles). The values written are given in the following
table. ``cor_ready`` rises in the cycle after the last write.

==========  ===================================================================
Bank        Word written at index k
==========  ===================================================================
cov j       {pinit_j of the default configuration, 2^16} for k = j, else zero
state       zero
config      default configuration word k
est0        zero
est1        {rinit = 36, 2^16} for k = 0 to 2, zero for k = 3
==========  ===================================================================

9 Clock gating
==============

The ingest runs on the free clock. Each other unit has one
``cpf_clock_gate`` enabled by a register of the unit, as the following
table shows.

=============  ==================================================================
Unit           Enable register set from
=============  ==================================================================
scheduler      a word entering or present in the skid buffer, or any pair, sweep,
               packet, write-back or bank request in progress
kalman         a pair in the engine (``engine_busy``) or the x pipeline busy
output         a pair in the engine or a FIFO write pending
sideband       the output unit's record valid and the two own stages
=============  ==================================================================

10 Throughput
=============

The engine takes 64 cycles per pair, which sets the 32-cycle interval. The
two front-end contexts let the front end of a pair start up to two pairs
ahead of the engine, so a pair has about 120 cycles from its issue to its
first slot. This covers a front end of about 90 cycles in a window-end
round (state words, discriminator, a window-end estimator job). A pair
enters the engine only when the records of the pair that entered two pairs
earlier have been written and read by the navigation side, about 85 cycles
after that pair's first slot, well before the engine is free.
