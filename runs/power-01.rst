.. ---------------------------------------------------------------------------
.. power-01.rst  Where the idle power goes
.. ---------------------------------------------------------------------------

=====================================
Run power-01: where the idle power goes
=====================================

1 Run
=====

``checks/idle_power`` reads the idle run at 17.86 % of the workload on the
sample and 17.63 % on the production revision, against the project's own
target of 15 %. To find what the idle figure is made of,
``scripts/idle_power_breakdown.py`` reports every instance's power with the
same libraries (tt_025C_1v80), constraints, extraction and activity files
that the check used, and sorts the instances into classes. The clock
network is found by walking from each clock port through buffers and
inverters: from ``clk_core`` to each clock gate's CLK pin is the network
in front of the gates, and from each gate's output on is the network
behind them. The script judges nothing; it stops when an input is missing
(seen once, with an empty activity folder: ``extracted.spef not found``,
exit 1), on a report line it cannot read, or when the instances do not sum
to the report's total within 0.1 %.

It was run on the databases and activity of the ``make signoff`` run of
run clean-03 (``build/clean/final.odb``, whose DEF equals the signed-off
sample's, and ``build/clean/production/final.odb``)::

    scripts/idle_power_breakdown.py build/clean/final.odb
    scripts/idle_power_breakdown.py build/clean/production/final.odb \
        --power build/power/production --out build/power/breakdown_prod

Each took under a minute.

2 Result
========

The sample's figures are given in the following table, in mW, with the
largest masters of the classes that count in the idle run.

================================  =======  =======  =======  ==========
Class                             Cells    Idle     Of idle  Workload
================================  =======  =======  =======  ==========
clock in front of the gates       265      6.324    76.3 %   6.324
- ``clkbuf_16``                   179      5.445
- ``clkbuf_8``                    80       0.859
clock gates (``sdlclkp_4``)       752      0.512    6.2 %    5.646
clock behind the gates            3,894    0.000    0.0 %    6.655
``clk_nav`` network               10       0.153    1.8 %    0.153
flops and latches                 8,028    0.911    11.0 %   10.131
other logic                       77,753   0.384    4.6 %    17.473
- ``dlygate4sd3_1``               187      0.217
standard cells                             8.285             46.382
================================  =======  =======  =======  ==========

The production revision reads the same within 0.02 mW in every class
(front of the gates 6.341 mW, standard cells 8.305 of 47.090 mW, 17.64 %;
the check's own rounding gives 17.63 %).

Three quarters of the idle power is the part of the clock network that
runs in every cycle: 265 buffers, 179 of them ``clkbuf_16``, that carry
``clk_core`` from the trunk to the CLK pins of 752 clock gates spread over
the die. The gates themselves take 0.51 mW and the network behind them
nothing. The flops' 0.91 mW is the internal power of the 274 flops that no
gate covers and of flops whose data pins move while their clock stands.

The target asks for at most 6.957 mW of idle at this workload
(15 % of 46.382 mW), 1.33 mW less than now. The clock gates, flops and
other logic together take 1.81 mW, so the cut has to come from the network
in front of the gates, which would have to lose about a fifth of its
power. That network serves each gate clone's CLK pin: fewer clones with
larger gated branches, or smaller buffers in front of them, would move
load from the network that always runs to the one that stands in idle.
Either is a new clock tree, and the production revision, whose clock
trees are frozen to the sample's, would follow it only by being built
again. Neither was tried in this run.

3 What was not done
===================

- No tree was changed or built; the figures are those of the routed
  databases as they stand.
- The split of the flops' idle power between ungated flops and data
  activity was not measured; it is inferred from the gating check's count.
