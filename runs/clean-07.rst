.. ---------------------------------------------------------------------------
.. clean-07.rst  Sample laid out again from the clock stage with buffered gates
.. ---------------------------------------------------------------------------

====================================================================
Run clean-07: sample from the clock stage on, with buffered gates
====================================================================

1 Start
=======

Commit f0d7c33 gives every clock gate with more than four loads one
``clkbuf_16`` in front of them (``flow/clock_tree.tcl``), because eight gates
of run clean-06's tree drove 1.04 to 1.44 ns at ss, over the production
revision's 1.0 ns, in a tree that the revision may not change
(runs/prod-04.rst, sections 4 and 5). The run uses clean-06's build folder:
synthesis, floorplan, grid and placement are those of clean-06 (their
stage hashes unchanged), and the clock stage and every stage after it are
built again. Command::

    make route THREADS=11 ROUTE_THREADS=15

2 Clock stage
=============

The stage (366 s) built 2,106 tree buffers (1,934 in clean-06), balanced
``clk_core`` to a target of 4.613 ns (5.271) with 2,279 ``clkbuf_2`` pads
(6,276), and its figures match the trial of prod-04 at one thread:

==============================  ============
Clock stage (``cts_metrics``)   clean-07
==============================  ============
setup WNS / TNS at ss           -0.084 / -0.200 ns
hold WNS at ff / ss             +0.040 / +0.242 ns
hold buffers                    120 (0.18% of the area)
cell area                       664,646 um2
==============================  ============

``make clock-check CLOCK_DB=build/flow/cts.odb`` (placement estimate of the
wires) reads ``clk_core`` insertion 4.502 ns at ss, over the 3.5 ns target
(5.364 ns on clean-06's final database), skew 0.443 ns at ss and 0.194 ns
at ff, and ``clk_nav`` 1.790 ns and 0.234 ns, pass.

3 Global route
==============

The global-route stage (repair at global route, then the fresh route of its
netlist, ``grt_metrics``): setup -0.505 ns, TNS -5.8 ns at ss, hold
-0.085 ns at ff, no overflow, and seven nets over the antenna rule on the
global route after its diode repair (clean-05, with the same stages ahead of the tree: -1.191 ns,
TNS -45.4 ns, hold -0.051 ns, no overflow).

4 Route
=======

The route stage (5,015 s at 15 threads; 8,070 s in clean-05) ended its
detailed route at 40 markers, found 170 nets over the antenna rule and
left, after one diode round and its route, 127 router markers and 33 nets
over the rule (``route_metrics``), with setup -0.119 ns, TNS -0.207 ns at ss and
hold -0.045 ns at ff (clean-05: -0.722 ns, TNS -7.4 ns, -0.040 ns, 104
markers). The picture of the routed database shows the same outline and
banks as clean-06's.

5 First ECO round
=================

``make eco THREADS=11 ROUTE_THREADS=15`` (1,905 s; 2,769 s in clean-05):
from -0.457 ns (TNS -6.347 ns) and hold -0.060 ns on the route's maximum
and minimum extraction, 225 cells added, resized or moved (154 port
buffers, 35 antenna buffers) and 526 nets routed again; after its route
setup -0.028 ns (TNS -0.028 ns) at ss, hold +0.052 ns at ff, 97 router
markers, no net over the antenna rule and no open net (``eco_metrics``;
clean-05's first round: -2.068 ns, TNS -126.6 ns, 217 markers).

6 Not done
==========

- The second to fourth ECO rounds, the patch, the GDS, sign-off and the own
  checks of the final database were not run; the build folder holds the
  run through ``eco.odb``.
