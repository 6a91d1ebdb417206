.. ---------------------------------------------------------------------------
.. place-03.rst  Placement after the time update moved a cycle earlier
.. ---------------------------------------------------------------------------

==================================================
Run place-03: placement with registered bank data
==================================================

1 Run
=====

``make flow-ci THREADS=8`` was run on the RTL of commit 56ac835, in which
the time update reads a cycle earlier and loads the bank data into the
lanes' issue registers, and MSUB of column 0 takes K(j) from a per-lane gain
register. Synthesis took 92 s, floorplan 6 s, grid 5 s and placement 922 s.
The stage's own line and the check's::

    setup_wns_ss_ns -2.777
    setup_tns_ss_ns -948.700
    hold_wns_ff_ns  0.012
    check: utilization over usable area       43.9% (496853 / 1131041 um2)             pass
    check: density centre section             52.8%                                    pass

The figures before and after are given in the following table.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-02
     - place-03
   * - setup WNS at ss
     - -4.089 ns
     - -2.777 ns
   * - setup TNS at ss
     - -1,054 ns
     - -949 ns
   * - failing endpoints
     - 608
     - 689
   * - hold WNS at ff
     - +0.013 ns
     - +0.012 ns
   * - utilization over usable area
     - --
     - 43.9%
   * - band density west, centre, east
     - --
     - 45.8, 52.8, 45.9%
   * - flops in scan chains
     - 6,880
     - 6,964 of 6,964

2 Diagnosis
===========

The bank-to-lane paths are gone. What remains is mostly the lanes' own
first stage, which met +1.6 ns in synthesis and lost about 4.4 ns in
placement. The groups are given in the following table.

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Count
     - Worst
   * - lane issue register ``issue_op``
     - lane first stage
     - 254
     - -2.78 ns
   * - lane issue register ``issue_b``
     - lane first stage
     - 61
     - -2.39 ns
   * - ``u_fifo.write_count``
     - ``u_scheduler.sp_din0``
     - 24
     - -2.37 ns
   * - lane first stage
     - lane second stage
     - 192
     - -2.10 ns
   * - ``u_discriminator.step``
     - discriminator operand registers
     - 119
     - -0.99 ns
   * - ``u_estimator.window_busy``
     - estimator ratio registers
     - about 40
     - -0.64 ns

``issue_op`` selects between the product and the operand alignment in the
lane's first stage, so it fans out across the whole stage, and the place
stage does no timing repair yet. The lane's first stage (an 18 x 18 product
or the alignment of three operands, 8.5 ns at ss before wires) leaves no room
for the wire and fanout delay of placement. The next steps are to copy the
op select per multiplier slice, to move part of the alignment into the
second stage, and to let the place stage repair timing. The FIFO's write
count into the scheduler's sweep data and the discriminator's step decode
need a register each. The target of -0.61 ns is not met.

3 Trial of timing repair
========================

``repair_timing -setup -max_passes 200`` was tried on a copy of this
placed database with the flow's constraints and placement parasitics. It took
about four minutes and gave::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    after: -1.4405428369019049 -436.43272631147596

WNS went from -2.777 to -1.441 ns and TNS from -949 to -436 ns, so the
place stage now runs the same repair before its legalization.
