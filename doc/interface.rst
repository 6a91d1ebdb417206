.. ---------------------------------------------------------------------------
.. interface.rst  Ports, packet formats and ordering rules
.. ---------------------------------------------------------------------------

==========================
Risley-CPF block interface
==========================

Risley-CPF takes one word of correlator accumulations per tracking channel per
epoch on its west edge and returns, on its east edge, one two-word record per
channel update to the navigation processor. A sideband on the west edge returns
C/N0 and lock state to the correlator channel controller. This document gives
everything that can be seen at the ports and in the channel memories, fully
enough to build a testbench from. The arithmetic behind each field is given in
the block specification, section 4 to section 7.

1 Ports
=======

The ports are listed in the following table. All are single-ended CMOS at the
core supply. Directions are seen from the block.

====================  =====  ======  ========  ===========================================
Port                  Dir    Width   Clock     Function
====================  =====  ======  ========  ===========================================
``clk_core``          in     1       --        core clock, 81.84 MHz
``clk_nav``           in     1       --        navigation clock, 50 MHz, asynchronous
``rst_core_n``        in     1       async     core domain reset, active low
``rst_nav_n``         in     1       async     navigation domain reset, active low
``cor_valid``         in     1       clk_core  correlator word valid
``cor_ready``         out    1       clk_core  block accepts a correlator word
``cor_config``        in     1       clk_core  word is a configuration packet
``cor_channel``       in     6       clk_core  channel tag
``cor_data``          in     96      clk_core  epoch accumulations or packet payload
``side_valid``        out    1       clk_core  sideband beat, one cycle
``side_channel``      out    6       clk_core  channel of the sideband beat
``side_cn0``          out    8       clk_core  smoothed C/N0, 0.25 dB-Hz per LSB
``side_lock``         out    2       clk_core  lock flags, see section 5
``nav_valid``         out    1       clk_nav   record word valid
``nav_ready``         in     1       clk_nav   navigation processor takes the word
``nav_data``          out    64      clk_nav   record word
``scan_en``           in     1       --        scan shift enable
``test_mode``         in     1       --        test mode, bypasses reset synchronizers
``scan_in``           in     9       --        scan chain inputs
``scan_out``          out    9       --        scan chain outputs
====================  =====  ======  ========  ===========================================

The two clocks may have any phase and any ratio, with neither above its rated
frequency.

Both streams use the usual valid/ready rule. A word transfers on a rising edge
of its clock at which valid and ready are both high. Once valid is high, the
word and its tag must be held until the transfer. ``cor_ready`` may fall
without a transfer. ``nav_valid`` never falls without a transfer, except
through ``rst_nav_n``.

``scan_en`` and ``test_mode`` must be low in functional use. ``scan_out`` is
unknown in functional use.

2 Correlator stream
===================

2.1 Epoch word
--------------

With ``cor_config`` low the word carries one epoch of one channel. The six
accumulations are 16-bit two's complement numbers, placed as the following
table shows.

=================  ===============================
Bits of cor_data   Field
=================  ===============================
95:80              early in-phase, EI
79:64              early quadrature, EQ
63:48              prompt in-phase, PI
47:32              prompt quadrature, PQ
31:16              late in-phase, LI
15:0               late quadrature, LQ
=================  ===============================

2.2 Configuration packet
------------------------

With ``cor_config`` high the word is a configuration packet for the channel in
``cor_channel``. Its fields are given in the following table. Bits 95:36 are
ignored.

=================  ===============================================================
Bits of cor_data   Field
=================  ===============================================================
35                 write: store bits 31:0 in configuration word ``index``
34                 start: the channel's next epoch starts from initial values
33:32              index, configuration word 0 to 3
31:0               value
=================  ===============================================================

A packet with both bits low has no effect but still waits for a busy channel
(section 6).

2.3 Configuration words
-----------------------

Each channel has four configuration words. Exponent fields ``e`` (6 bits) code
the value 2^(e - 32). The fields and their defaults after a core reset are
given in the following table.

======  =======  ===========  ====================================================  =======
Word    Bits     Name         Meaning                                               Default
======  =======  ===========  ====================================================  =======
0       5:0      pinit0       initial P(0,0), exponent                              32
0       11:6     pinit1       initial P(1,1), exponent                              32
0       17:12    pinit2       initial P(2,2), exponent                              32
0       23:18    pinit3       initial P(3,3), exponent                              24
0       29:24    pmin         floor of every diagonal entry of P, exponent          8
0       31:30    window       estimator window, 2^(window + 2) epochs               2
1       5:0      q0           process noise Q(0,0), exponent, 0 for none            0
1       11:6     q1           process noise Q(1,1), exponent, 0 for none            0
1       17:12    q2           process noise Q(2,2), exponent, 0 for none            16
1       23:18    q3           process noise Q(3,3), exponent, 0 for none            12
1       27:24    s02          F(0,2) = 2^-s02, 15 for none                          10
1       31:28    s12          F(1,2) = 2^-s12, 15 for none                          2
2       5:0      rmin0        floor of R(0), exponent                               12
2       11:6     rmin1        floor of R(1), exponent                               12
2       17:12    rmin2        floor of R(2), exponent                               12
2       23:18    rinit        R(0) to R(2) before the first window ends, exponent   36
2       27:24    s23          F(2,3) = 2^-s23, 15 for none                          2
2       29:28    smootha      C/N0 smoothing shift a = smootha + 1                  1
2       31:30    smoothb      second shift b = a + smoothb, 0 for none              1
3       5:0      rscale0      scale of R(0), exponent                               24
3       11:6     rscale1      scale of R(1), exponent                               24
3       17:12    rscale2      scale of R(2), exponent                               24
3       24:18    lockthr      lock threshold, 0.5 dB-Hz per LSB                     70
3       31:25    lossthr      loss threshold, 0.5 dB-Hz per LSB                     56
======  =======  ===========  ====================================================  =======

The default words are therefore 0x8862_0820, 0x2A31_0000, 0x5290_C30C and
0x7119_8618.

3 Navigation stream
===================

Every channel update produces one record of exactly two 64-bit words, word 0
first. The fields are given in the following table.

======  =======  ===========  ==========================================================
Word    Bits     Name         Meaning
======  =======  ===========  ==========================================================
0       63:58    channel      channel of the update
0       57:56    lock         lock flags, as ``side_lock``
0       55:48    cn0          smoothed C/N0, 0.25 dB-Hz per LSB
0       47:32    res0         code innovation, Q1.14 (1.0 = 16384)
0       31:16    res1         carrier phase innovation, Q1.14
0       15:0     res2         frequency innovation, Q1.14
1       63:56    sequence     epoch count of the channel since its start, modulo 256
1       55:50    --           zero
1       49       window_end   the estimator window ended in this update
1       48       first        first epoch after a start; the frequency update was skipped
1       47:32    var0         innovation variance S(0), short float
1       31:16    var1         innovation variance S(1), short float
1       15:0     var2         innovation variance S(2), short float
======  =======  ===========  ==========================================================

A short float holds the exponent in bits 15:10 and mantissa bits 15:6 in bits
9:0. Its value is (1024 + bits 9:0) x 2^(bits 15:10 - 42).

Records leave in the order in which their epochs were accepted on the
correlator stream, over all channels. Records can be lost only through
``rst_nav_n`` or ``rst_core_n`` (section 7). The sequence field lets the
navigation processor see a loss.

An epoch accepted into an empty block has ``side_valid`` high when sampled at
the 105th or 106th rising edge of ``clk_core`` after its transfer, as the
engine's slot phase falls, for LANES = 4 to 6, and 56 edges later for
LANES = 2 and 3. An epoch that ends its estimator window (``window_end`` set
in its record) takes 31 edges more, for the estimator's window-end job.
Its record is written to the FIFO two edges earlier.
Latency under load is not specified.

4 Sideband
==========

The sideband has no ready. One beat (``side_valid`` high for one ``clk_core``
cycle) follows every channel update, with the channel, the smoothed C/N0 and
the lock flags of that update, in the order of acceptance. A core reset loses
the beats of epochs still in flight.

``side_lock[0]`` is the lock state after the update. ``side_lock[1]`` is high
in the update whose estimator window declared loss of lock.

5 Channel memories
==================

The covariance, state and estimator words are not visible at the ports. They
are listed here because the testbench's reference model follows them, and
because the initialization sweep and a channel start define their contents.
Word address is ``{channel, index}``.

============  ==================================================================
Bank          Word ``index`` of a channel
============  ==================================================================
cov0 to cov3  bank j, word k: P(j,k) as a covariance float in bits 23:0
state         word j: x(j) in bits 23:0, previous prompt byte in bits 31:24
              (word 0 PI[15:8], word 1 PI[7:0], word 2 PQ[15:8], word 3 PQ[7:0])
config        configuration word ``index``
est0          word 0: sum of p; word 1: sum of p^2/2^16; word 2: epoch count in
              the window in bits 5:0, next sequence number in bits 15:8;
              word 3 written as zero
est1          words 0 to 2: R(0) to R(2) as covariance floats; word 3: smoothed
              C/N0 in bits 7:0, lock counter in bits 11:8, locked in bit 12,
              first window seen in bit 13
============  ==================================================================

After every core reset the block writes all 256 words of all eight banks
before ``cor_ready`` first rises: the default configuration, the initial
covariance of the default configuration, x = 0, zero estimator words, and R
words at ``rinit``. Every channel is then marked for a start.

6 Requests that meet
====================

The outcome wherever two requests can meet on one channel, address or
resource is given in the following table.

=====================================================  =================================================
Case                                                   Outcome
=====================================================  =================================================
two epochs of one channel back to back                 the second waits at the head of the stream until
                                                       the first has written back every bank; it is
                                                       processed with the first one's results; nothing
                                                       is lost or reordered
epoch or packet of a busy channel at the head          the whole stream waits (in order); ``cor_ready``
                                                       may stay high until the skid buffer is full
configuration packet to a busy channel                 waits as above; it applies to every epoch
                                                       accepted after it and to none before
start packet                                           the channel's next epoch takes initial values
                                                       (x = 0, P = diag(pinit), zero estimator
                                                       words, R = rinit, previous prompt 0, sequence
                                                       0) and is a first epoch; a second start
                                                       before that epoch has the same effect as one
start and write in one packet                          the word is written first; the next epoch uses
                                                       it. Initial values are always formed from the
                                                       words in force when the first epoch issues
two-port access to one SRAM address in one cycle       never issued (interlock); asserted in the RTL
reciprocal unit                                        fixed issue slots, one reserved for the Kalman
                                                       engine in every eight cycles; no request waits
output FIFO space                                      four records; two are reserved when a pair of
                                                       channels issues; a pair waits for space, so a
                                                       record is never dropped for lack of room
record completing while the core sees the nav reset    discarded with its reservation (section 7)
=====================================================  =================================================

7 Resets
========

Each reset is asserted asynchronously at its port and acts in its own domain
after two rising edges of that domain's clock (the assertion is synchronized,
so a reset edge never cuts a memory write or a FIFO write short). Release
takes effect after the same two edges. Each reset must be held low for at
least 16 periods of ``clk_nav`` and 16 periods of ``clk_core`` (320 ns in
``func``). Two resets are taken as asserted together when both are low for
such an interval at once. In test mode (``test_mode`` high) both synchronizers
are bypassed and the resets act directly.

The behaviour of each reset is given in the following table. Edges are
rising edges of the domain's clock, counted from the assertion or release at
the port.

=======================  ===================================================================
Reset                    Behaviour
=======================  ===================================================================
``rst_core_n`` alone     the core domain stops. Epochs not yet written to the FIFO are lost,
                         with their sideband beats. Records already in the FIFO are
                         delivered, and a record written before the reset acts keeps its
                         beat, so ``side_valid`` can rise at the third edge after assertion
                         and is low from the fourth. ``cor_ready`` is low from
                         the second edge after assertion. After release the synchronized
                         reset clears at the second edge, the initialization sweep ends at
                         the 258th and ``cor_ready`` is high from the 259th, so the first
                         word can transfer at the 260th edge (the 258th in test mode). The
                         configuration returns to its defaults and every channel starts
                         afresh.
``rst_nav_n`` alone      ``nav_valid`` is low from the second ``clk_nav`` edge after
                         assertion. Records queued in the FIFO, a record of which only word 0
                         was delivered, and records completing while the core sees the reset,
                         are discarded. The core keeps processing epochs and channel states
                         advance. After release the FIFO opens once the core has seen the
                         release. A record written later than three periods of ``clk_nav``
                         plus three periods of ``clk_core`` after the release is delivered,
                         from word 0, and an earlier one may be discarded.
both together            both domains start afresh and the FIFO is emptied.
=======================  ===================================================================

A core reset never moves the FIFO pointers, and a navigation reset empties the
FIFO through a handshake with the core that completes whatever the core is
doing. Two resets that are low together for less than the minimum length
therefore each act as a reset alone. Epochs in the core and records around
the navigation reset may be lost, but no record is delivered twice and no
FIFO entry is delivered that was not written after the navigation reset.

The first word offered after any reset is always word 0 of a record.
