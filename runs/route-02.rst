.. ---------------------------------------------------------------------------
.. route-02.rst  Detailed route at the new derating
.. ---------------------------------------------------------------------------

=============================================
Run route-02: detailed route at met1 of 0.50
=============================================

1 Run
=====

The global route of run cts-04 at the derating of commit 94911f6 (met1
0.50, met2 0.30, met3 0.10, met4 0.08, no repair) was routed in detail with
the route stage of commit abe9595 at 8 threads. The router's counts are
given in the following table.

=========  ==========  ========
Iteration  Violations  Elapsed
=========  ==========  ========
0          64,736      12.3 min
1          38,857      11.1 min
2          36,398      10.4 min
3          11,956      11.0 min
4          4,110       4.7 min
5          2,142       2.8 min
6          1,505       2.9 min
7          1,250       2.6 min
8          1,119       3.5 min
9          951         3.7 min
10         887         6.8 min
11         872         7.6 min
12         792         8.1 min
=========  ==========  ========

Against run route-01 (met1 at 0.35), the first iteration left 15% fewer
violations and the met1 shorts fell from 40,747 to 26,339. From the fourth
iteration on, the count fell by an order of magnitude, so the derating of
met1 was the cause of route-01's stall. After the twelfth iteration it fell
by 1% to 10% an iteration while each took about 8 minutes, so the run was
stopped there. The types of the eleventh::

    Viol/Layer        met1   met2   via2   met3   met4
    Cut Spacing          0      0      1      0      0
    Metal Spacing       56     21      0    131    265
    Short              263     47      0     12     75
