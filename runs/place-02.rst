.. ---------------------------------------------------------------------------
.. place-02.rst  Placement after the Kalman engine's issue registers
.. ---------------------------------------------------------------------------

=================================================
Run place-02: placement with lane issue registers
=================================================

1 Run
=====

``make place`` was run on the RTL of commit d75cd0b (the Kalman engine
decodes its passes a cycle early and loads every lane's operands into issue
registers), with the scripts of commit a2147b0 and a fanout limit of 24 for
the place stage's own repair. The stage's own line::

    place: setup WNS -4.089 ns, TNS -1053.875 ns at ss; hold WNS 0.013 ns at ff

The figures before and after are given in the following table.

=============================  ==============  ==============
Figure                         place-01        place-02
=============================  ==============  ==============
setup WNS at ss                -7.625 ns       -4.089 ns
setup TNS at ss                -3,157 ns       -1,054 ns
failing endpoints              1,509           608
hold WNS at ff                 +0.012 ns       +0.013 ns
worst ``scan_en`` path         -1.79 ns        met
=============================  ==============  ==============

2 Diagnosis
===========

The scheduler-to-lane paths and the ``scan_en`` chain are gone. The largest
groups left are given in the following table.

==========================================  ==============================  ========  =========
Start                                       End                             Count     Worst
==========================================  ==============================  ========  =========
``u_bank_cov2.rdata1``                      lane first stage                192       -4.09 ns
``u_bank_cov3.rdata1``                      lane first stage                191       -2.88 ns
lane result register (K(j) bypass)          lane first stage                96        -1.61 ns
``u_scheduler.cur_off``                     lane issue register a           4         -0.99 ns
``u_fifo.write_count``                      ``u_scheduler.sp_din0``         24        -0.83 ns
==========================================  ==============================  ========  =========

The first sweep of the time update issues straight from the covariance
banks' read registers, which sit at the macro pins of the south row, into
the lanes' first stage. Lanes 0 and 1 stand in front of the north row, so
the row-2 and row-3 data cross the 421 um band and fan out to several lanes
ahead of a first stage of about 8.5 ns. The synthesis slack of these paths
was +1.34 ns; placement cost them 5.4 ns. The time update closes its loop in
10 cycles, so its reads can move a cycle earlier and its data be registered
in the lanes' issue registers before the first sweep.

``runs/place-02.png`` shows the placement by unit.
