.. ---------------------------------------------------------------------------
.. place-01.rst  First placement of the full netlist
.. ---------------------------------------------------------------------------

=====================================
Run place-01: first full placement
=====================================

1 Run
=====

``make place`` was run on the netlist of commit 47d1d71 (72,543 cells) with
the floorplan, grid and placement scripts of commit a2147b0 and four threads.
Synthesis took 85 s, the floorplan and grid 4 s each, and placement 776 s.
The stage's own lines::

    place: setup WNS -7.625 ns, TNS -3156.961 ns at ss; hold WNS 0.012 ns at ff

The figures are given in the following table. Timing is with the flow's
constraints (test pins free), ideal clocks and placement parasitics, before
any timing repair.

==================================  ==============
Figure                              Value
==================================  ==============
placed instances                    83,482
utilization over usable area        44.0%
utilization with repair buffers     51.2%
band density west, centre, east     48.6, 53.1, 48.1%
setup WNS at ss                     -7.625 ns
setup TNS at ss                     -3,157 ns
hold WNS at ff                      +0.012 ns
==================================  ==============

2 Diagnosis
===========

The 1,509 failing endpoints were grouped by start and end register. The
largest groups are given in the following table.

==========================================  ==================================  ========  =========
Start                                       End                                 Count     Worst
==========================================  ==================================  ========  =========
``u_scheduler.prev_valid``                  lane first stage                    197       -7.62 ns
``u_scheduler.prev_kind``                   lane first stage                    166       -7.00 ns
``u_scheduler.prev_off``                    lane first stage                    21        -5.74 ns
lane operand buffers in ``u_kalman``        lane first stage                    96        -1.96 ns
``scan_en``                                 scan-enable pins of all flops       ~900      -1.79 ns
``u_scheduler.cur_kind``                    ``u_kalman.r_q``                    10        -0.81 ns
==========================================  ==================================  ========  =========

The first three groups are logic depth in the RTL. The scheduler's slot
state selects the lanes' operands through several levels of multiplexing,
and the lane's first stage (the 18 x 18 product or the operand alignment,
8.5 ns at ss alone) follows in the same cycle. The fix is in the RTL: the
operand selects are decoded a cycle early into registers.

The ``scan_en`` paths came from the repair of a 6,449-pin net into a chain of
large buffers, behind a 4.0 ns input budget. The place stage now sets a
fanout limit of 24 for its own repair, so the net is built as a tree, and
the test controls get a 2.0 ns budget (they come from tester registers).

3 Picture
=========

``runs/place-01.png`` shows the placement with each unit's registers in its
own colour (other cells light grey, macros dark grey). The ingest (red) and
the discriminators (orange) sit at the west edge, the Kalman engine's own
registers (dark blue) in the centre, each lane's registers (blue, cyan, teal
and olive for lanes 0 to 3) towards its covariance bank, and the estimator
(green), output (magenta) and FIFO (brown) in the east, as planned. The
scheduler's bank interface registers (purple) sit in the gaps at the macro
pins. The reciprocal unit (yellow) was pulled east towards the estimator
rather than the centre.
