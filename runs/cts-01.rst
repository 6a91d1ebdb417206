.. ---------------------------------------------------------------------------
.. cts-01.rst  First clock tree and global route
.. ---------------------------------------------------------------------------

=============================================
Run cts-01: first clock tree and global route
=============================================

1 Run
=====

``make cts`` and ``make grt`` were run with four threads on a copy of the
placed database of run place-01 (netlist of commit 47d1d71). The clock stage
took 92 s and the global-route stage 361 s, of which antenna repair took
about four minutes. Setup still misses by
7.6 ns at ss in the RTL, so the tree is judged by insertion delay, skew,
clock-pin slew and hold, and the route by overflow. Setup repair was skipped
by the stage's own rule, as its line shows::

    cts: 169 clock gates at sdlclkp_4
    cts: trunk clk_core_trunk25762 at x 1007.40 from 11.88 to 726.24 um
    cts: after the tree, setup WNS -7.800 ns at ss, hold WNS -1.164 ns at ff
    cts: setup repair skipped, WNS -7.800 ns is below -1.0 ns

The figures are given in the following table. Timing is in the flow's
constraints with propagated clocks and placement parasitics.

====================================  ==============  ==============  ==========
Figure                                Placement       After tree      Limit
                                      (place-01)      and repair
====================================  ==============  ==============  ==========
setup WNS at ss                       -7.625 ns       -7.641 ns       0
setup TNS at ss                       -3,157 ns       -4,474 ns       0
hold WNS at ff                        +0.012 ns       +0.037 ns       0
hold WNS at ss                        --              +0.141 ns       0
hold endpoints before repair          --              2,005           --
hold buffers                          --              2,183           --
hold buffer area                      --              22,026 um2      --
hold buffer share of cell area        --              3.66%           8%
cell area, taps excluded              554,484 um2     601,248 um2     --
clock buffers (tree, delay)           --              947, 350        --
global-route overflow                 --              3,473           0
====================================  ==============  ==============  ==========

2 Clock tree
============

``clk_core`` is driven from its south pin by a ``clkbuf_16`` on the first
row, and the trunk runs 714 um up the centre gap at double width and spacing
to a second ``clkbuf_16`` at the centre of the band, where the tree builder
takes over. ``clk_nav`` has a ``clkbuf_16`` at its pin. The 169 clock gates
were taken to ``sdlclkp_4``. ``make clock-check`` gives the following lines
(latency from the port to every register and SRAM clock pin, rising edge,
without the 5% derates)::

    check: clk_core ss insertion delay        8.465 ns                 FAIL
    check: clk_core ss skew                   3.074 ns                 FAIL
    check: clk_nav ss insertion delay         2.312 ns                 pass
    check: clk_nav ss skew                    0.306 ns                 pass
    check: clk_core ff insertion delay        3.223 ns                 pass
    check: clk_core ff skew                   1.171 ns                 FAIL
    check: clk_nav ff insertion delay         0.890 ns                 pass
    check: clk_nav ff skew                    0.105 ns                 pass

The ``clk_core`` tree misses both limits at ss by a wide margin. Two causes
were found in the paths.

First, the tree builder balances latency by adding delay buffers, 348 of them
on ``clk_core``, and it pads every branch towards its slowest one. The
slowest is the scheduler's, whose unit gate feeds leaf gates at all eight
banks, so its gated tree spans the die. The SRAM clock pins then carry up to
18 delay buffers, and no register clocks earlier than 5.4 ns at ss. The
padding overshoots, since the spread is still 3.1 ns.

Second, the tree builder's own stages are weak at ss. Level buffers are
``clkbuf_8`` driving up to 0.53 pF, with 0.8 to 0.9 ns slews. Without any
delay buffer the deepest two-gate path still takes 4.4 ns at ss: 0.7 ns of
trunk, 1.1 ns to a unit gate, 0.4 ns in it, 0.8 ns to a leaf gate, 0.4 ns in
it and 0.9 ns to the register.

The following settings were tried on the same database. None changed the
outcome by more than a few tenths of a nanosecond.

==================================================  ==============  ==========
Setting                                             Insertion, ss   Skew, ss
==================================================  ==============  ==========
buffer list with ``clkbuf_16``, ``sdlclkp_1``,      8.54 ns         2.97 ns
read with the derates
buffer list ``clkbuf_4``, ``clkbuf_8``, gates at    8.45 ns         3.19 ns
``sdlclkp_4``, clusters of 24 within 60 um
as above, clusters of 40 within 100 um (kept)       8.49 ns         3.08 ns
as above, no insertion delay for gates and SRAMs    9.31 ns         6.61 ns
as above, delay buffer derate 0.01                  8.49 ns         3.08 ns
as above, clock slew limit 0.25 ns in the session   8.49 ns         3.08 ns
no sink clustering                                  9.49 ns         3.52 ns
only large gated nets built, no delay buffers       8.74 ns         6.14 ns
==================================================  ==============  ==========

Note that a ``clkbuf_16`` in the tree's buffer list makes the tree builder
skip every net that already holds one (CTS-0105), which left the trunk's tap
driving all 244 root sinks in the first attempt. The stage therefore keeps
``clkbuf_16`` for the trunk alone.

The limits need a tree that the stock builder does not give here. The next
attempt is a hand-built upper tree: leaf gates sized to drive their own
register groups through one buffer level, the unit gates fed from the band
centre by ``clkbuf_16`` branches, the tree builder used only below the gates
(``-clk_nets``), and the shallow branches balanced by ``insert_buffer
-load_pins`` rather than by the builder's delay buffers. The scheduler's
bank interface registers behind one unit gate are the other lever, since
they set the longest gated branch.

3 Hold
======

Hold repair with a 0.05 ns margin at both corners cleared all 2,005 failing
endpoints. The worst before repair was -3.008 ns at
``u_bank_cov2.u_macro/addr1[2]``, an SRAM input whose clock pin is padded by
the delay buffers above. The repair's own lines::

        0 |       0 |       0 |            0 |    +0.0% |  -3.008 | -978.740 | u_bank_cov2.u_macro/addr1[2]
    final |      18 |    2183 |            0 |    +1.0% |   0.050 |   0.000 | u_sideband.side_channel[0]_reg/SCD

The hold buffers take 3.66% of the cell area, within the 8% limit. Most of
them pay for the skew above, so this figure is expected to fall with a
better tree.

4 Global route
==============

Signals route on met1 to met4 and the clocks on met3 and met4. Three routes
were run on the same database, as the following table shows.

==========================  ==========  ==============  =========  ===========  ========
Adjustments met1 to met4    Rounds      Wire length     Usage      Overflow     Time
==========================  ==========  ==============  =========  ===========  ========
0.60, 0.45, 0.20, 0.15      30          5.44 m          75.7%      25,919       18.5 min
0.45, 0.35, 0.15, 0.10      20          5.15 m          63.9%      16,958       4.0 min
0.45, 0.35, 0.15, 0.10      10 (kept)   4.59 m          57.1%      3,473        1.7 min
==========================  ==========  ==============  =========  ===========  ========

With the first settings nearly half of the overflow lay on gcells of no
capacity over the SRAMs, so the router had run nets across the banks. The
router's extra rounds detour nets and add demand here, and the route with
ten rounds ended with a fifth of the overflow of the one with twenty. The
kept route's report::

    met1            226456        141198           62.35%             4 /  1 / 832
    met2            230544        145816           63.25%             1 /  4 / 589
    met3            217922        129380           59.37%             5 /  0 / 1489
    met4            157086         58582           37.29%             1 /  4 / 563
    Total           832008        474976           57.09%            11 /  9 / 3473

Of the remaining overflow, 2,758 of the 3,180 units in the congestion report
lie in the centre of the band, between the four covariance banks, where the
lanes, the Kalman engine, the reciprocal unit and the scheduler meet. The
stage fails on any overflow and keeps the route as ``grt_congested.odb``.
The centre needs less density or more room before detailed routing.

The first and the kept route disabled the trunk's double width and spacing
to relieve congestion (GRT-0273 on ``clk_core_trunk25762``), so the trunk's
rule does not hold in the centre gap as it stands.

Antenna repair ran five rounds with a 30% ratio margin. It placed 5,478
diodes and 253 jumpers, and check_antennas on the global routes still finds
21 nets (22 pins) over the limit. The rounds are given in the following
table.

=========  ==================  =========  ==========
Round      Violations found    Jumpers    Diodes
=========  ==================  =========  ==========
1          1,068               179        2,931
2          323                 56         1,078
3          124                 16         678
4          60                  2          457
5          34                  0          334
=========  ==================  =========  ==========

With global-route parasitics the clock tree is slower still. After antenna
repair the hold WNS is -0.840 ns at ff and the setup WNS -12.297 ns at ss.
A test route with the same settings read -2.65 ns of hold at ss, with the
capture clock at 9.81 ns on ``u_kalman.recip_req_x[2]_reg``. The hold repair
made with placement parasitics therefore does not carry over to the route.

5 Not checked
=============

* Clock-pin slew at tt was read in a separate session: 928 of 6,618 clock
  pins exceed 150 ps, the worst 0.90 ns at
  ``u_bank_cov1.gen_read1.read1_pending_reg/CLK``. The flow loads ss and ff
  only, so the stages do not report it.
* Setup was not repaired, and the setup figures above are not a measure of
  the tree.
* The ``clk_core`` pin reaches 1 um below the die edge (GRT-0036, "Pin
  clk_core is outside die area"). It is placed by the floorplan stage and
  must be moved inside before detailed routing.
* Band density after the tree and repair was not measured.
* The overflow after antenna repair, which rerouted 17,553 nets, was not
  measured. The stage's figure is that of the route before it.
* No detailed routing was run, so the antenna figures rest on global routes.
* The global-route stage failed on its overflow, so it wrote no picture and
  no ``grt.odb``.
