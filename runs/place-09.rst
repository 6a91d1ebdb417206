.. ---------------------------------------------------------------------------
.. place-09.rst  Sizing after legalisation
.. ---------------------------------------------------------------------------

==========================================
Run place-09: sizing after legalisation
==========================================

1 Cause
=======

In run place-08 the setup repair of the place stage ended at -0.631 ns, and
the legalisation and mirroring that followed it left -0.727 ns. The worst
path was the same before and after: lane 0's first stage from
``issue_op_flags[3]`` through the gain select and the multiplier to
``sum_term[13]``. Legalisation had moved the repaired cells and their
neighbours, not changed the path.

2 Fix
=====

``flow/place.tcl`` now sizes the paths again on the legal placement
(``repair_timing -setup -skip_buffering``, 100 passes), connects the
supplies of any cloned cell, and legalises once more. The first attempt
stopped in the stage's own supply check, because the four cells that the
second repair cloned had no supply connection::

    Error: place.tcl, 318 16 supply pins are unconnected, first clone20690/VGND ...

``global_connect`` after the second repair fixed that. The netlist, the
floorplan and the grid are those of run place-08 (commit 8b5d6d4 RTL).

3 Result
========

The repair's own lines, before and after the second legalisation::

    final |  16 | 1926 | 245 | 35 | 625 | +0.4% | -0.631 |  -8.6 | -30.9 |  99 | ...sum_term[13]_reg/D
    final |   9 |  497 | 245 |  4 | 349 | +0.1% | -0.602 | -10.9 | -31.4 | 111 | ...sum_term[13]_reg/D
    max displacement           11.5 u

The figures of the stage are given in the following table, with those of
run place-08.

==========================  ============  ============
Figure                      place-08      place-09
==========================  ============  ============
Setup WNS at ss (ns)        -0.727        -0.628
Setup TNS at ss (ns)        -56.8         -32.6
Hold WNS at ff (ns)         +0.012        +0.012
Utilization (usable area)   44.8%         44.9%
West, centre, east          51.6, 47.5,   51.8, 47.7,
                            60.4%         60.4%
Floorplan check             all passed    all passed
==========================  ============  ============

The target of -0.61 ns is missed by 18 ps, on the same path. Its flag net
carries three buffers (0.70 ns) ahead of the ``a21oi_4`` that drives the
multiplier's operand (0.86 ns). Sizing alone cannot remove them, and
repair with buffering strung runs of buffers on this path before (run
place-04).
The remaining fix is in the RTL: a copy of the flag per group of operand
bits, or a select that is decoded a cycle earlier. Neither was made in this
run, because synthesis merges equal registers and the lane's stage 2 would
carry the early select.
