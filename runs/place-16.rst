.. ---------------------------------------------------------------------------
.. place-16.rst  Three-stage MAC lane through global routing
.. ---------------------------------------------------------------------------

================================================
Run place-16: the MAC lane cut into three stages
================================================

1 Cause
=======

On place-14's repaired global-route netlist both stages of the two-stage
lane missed setup, stage 1 by 1.67 to 2.13 ns and stage 2 by 1.21 to
1.91 ns (``runs/place-13.rst``, section 7). Synthesized alone, each stage
arrived at about 9.1 ns with an ideal clock and no wire, so wire, clock and
repair took the rest of the period. Design review finding I-1 records the
change that follows.

Synthesis also explains why every stage arrives at nearly the same time.
ABC maps each module in one network and recovers area up to its own
critical delay. In the lane that path ran from the KSUB flag through the
exponents to the floor alignment, whose shift select drives 25 loads and
was costed unbuffered (3.3 ns of slew in ABC's report, 14.9 ns in all).
Every other path of the module was then relaxed toward that figure. A
required time (``map -D`` of 5.0, 6.0 and 7.0 ns) changed nothing, because
ABC cannot meet it and keeps its own bound. Mapping without area recovery
doubled the lane's cells (14,271) for 0.1 to 0.6 ns, and the platform's
speed script gave -1.42 ns. None of these was taken.

2 Change
========

The lane (commit e5b4941) forms two half products in stage 1, adds them,
selects the product's normalization and reduces the sums to carry-save rows
in stage 2, and runs the final adders, the leading-sign count and the
normalization in stage 3. The floor alignment moved to stage 2, which took
its fanout off ABC's critical path. A multiply loads the gain register from
the product select at the end of stage 2, so the gain keeps its timing.
1/S reaches the lanes from the reciprocal's last stage a cycle earlier, and
the T reads move a cycle earlier, so the write-back stays at offsets 12 to
15 and the loop at 14 cycles. The stage slack of the lane synthesized alone
(``scripts/lane_stages.sh``, ss corner, ideal clock, inputs at 0.5 ns, no
wire) is given in the following table.

========================  ==============  ==============
Registers                 192e0c0 (ns)    e5b4941 (ns)
========================  ==============  ==============
stage 1 (sum, prod)       2.993           4.795
stage 2 (out_r, rows)     3.151           4.933
stage 3 (out_r)           --              4.781
gain register             3.386           6.317
========================  ==============  ==============

Intermediate cuts were timed the same way on the working tree. With the
full product in stage 1 and the adders in stage 2 the slack was 3.79,
3.83 and 6.66 ns. With the adders in stage 3 it was 3.65, 3.78 and
3.81 ns, before the floor alignment moved.

3 Runs
======

The netlist of e5b4941 was placed, treed and routed globally by the flow of
192e0c0 with eight threads (runs place-16 and cts-12). The first fresh
route of the repaired netlist kept an overflow of 1, a tie net at est0's
top-edge pin, and the stage stopped. The fresh route was made a stage of
its own with 100 congestion rounds (commit 6767fd0), which left no
overflow. The figures are given in the following table against runs
place-14 and cts-10 (times in ns).

======================================  ==============  ==============
Figure                                  place-14 run    place-16 run
======================================  ==============  ==============
Cells at synthesis                      74,380 [1]_     78,338
Setup WNS / TNS after placement         -1.486 / -371   +0.004 / 0
Hold WNS after placement                +0.013          +0.014
Setup WNS / TNS after the tree          -1.803 / -462   +0.017 / 0
Hold WNS after the tree (ff)            +0.049          +0.047
Global route, after setup repair        --              -0.392 / -10.0
Fresh global route                      -2.272 / -762   -0.640 / -23.4
Hold WNS at the fresh route (ff)        -0.027          -0.012
Overflow of the fresh route             0               0 (1 at 30 rounds)
Antenna nets after repair               --              17
Band sections after placement (%)       50.2/50.7/61.6  50.4/46.0/57.2
======================================  ==============  ==============

.. [1] route-05's sign-off figure, on the same lane.

At placement every lane stage met with 0.01 to 0.6 ns to spare (fitted
wire model, ideal clocks). The tree's latency at ss is 3.73 to 4.63 ns, so
the insertion limit of 3.5 ns stays open. The place-14 column's tree and
route figures are those of cts-10.

The route stage then routed cts-12 with eleven threads in 79 minutes (run
route-06). Its own report gave 80 router markers, 38 antenna nets, setup
WNS -1.370 ns with TNS -15.4 ns and hold WNS -0.059 ns. The paths behind
the routed figure were not read, and the ECO stage, sign-off and the
project's own checks were not run on it. Its layout picture is
``runs/route-06.png``.

4 Not checked
=============

When these runs were made the lane's equality with the two-stage lane was
shown by the testbench, the RTL assertions and the mutants only. The checks
in ``tests/lane`` were reworked afterwards and pass on e5b4941 (four SAT
miters in 1 min 45 s, 10 million co-simulated issues in 32 s). A session that read the fresh route's database and guides back
reported -0.19 ns, against the stage's own -0.640 ns, and the difference
was not traced.
