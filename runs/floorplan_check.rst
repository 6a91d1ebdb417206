.. ---------------------------------------------------------------------------
.. floorplan_check.rst  Floorplan check on the first placed database
.. ---------------------------------------------------------------------------

==========================================
Floorplan check on the first placed layout
==========================================

``make flow-ci`` was run on the first full netlist (72,543 cells after
synthesis, A = 486,569 um2 with scan flops). The floorplan stage derived a
core of 1,994.56 um by 1,430.72 um (aspect 1.39), and placement ended with the
figures below. ``checks/floorplan_check.tcl`` then passed on
``build/flow/place.odb``. Some of its lines:

.. code-block:: text

   check: utilization over usable area       44.0% (476170 / 1082214 um2)             pass
   check: utilization after repair           51.2% with repair buffers and ties
   check: density west section               48.6%                                    pass
   check: density centre section             53.1%                                    pass
   check: density east section               48.1%                                    pass
   check: scan chain 8                       84 flops, clk_nav                        pass
   check: scan flops in chains               6449 of 6449                             pass
   check: all passed

To show that the check fails on a bad layout, a copy of the database was
written outside the build folder with ``u_bank_cov2.u_macro`` moved 20 um
east, and the check was run on it with ``FLOW_PLACED`` pointing at the copy.
It exited with status 1 and these lines:

.. code-block:: text

   check: gap state-cov2                     90.00 um                                 FAIL
   check: gap cov2-cov3                      50.00 um                                 FAIL
   check: soft blockage x                    972.4-1042.4 um                          FAIL
   check: cells in halos or hard keep-outs   98                                       FAIL
   check: 5 failed

A missing database also stops the check with status 1 (``no placed database
given in FLOW_PLACED``).

Two faults were found on the way. Scan flops with an enable
(``sky130_fd_sc_hd__sedfxtp_1``) were left out of the chains, which the stage
caught as 46 unconstrained endpoints on their SCD and SCE pins; the stitcher
now takes every scan flop master. The clk_core chains then came out 796 to 793
flops long, so the remainder is now spread one flop a chain. The results
before and after are given in the following table.

============================  ==============  ==============
Figure                        Before          After
============================  ==============  ==============
unconstrained endpoints       46              0
clk_core chain lengths        794 to 790      796 to 795
flops in chains               6,426 of 6,449  6,449 of 6,449
============================  ==============  ==============

Setup at placement misses badly: -7.63 ns worst and -3,157 ns total at ss
(flow constraints, no tree, no timing repair). The worst paths run from
``u_scheduler.prev_valid_reg`` into the lane accumulators
(``u_kalman.gen_lane[0].u_lane.sum_exp``), so the logic depth there must be
cut before the tree is built. Hold at ff is met by 12 ps. Not run yet: the
clock tree, routing, antenna repair, fill, and the section densities after
the tree, which DR-8 bounds.
