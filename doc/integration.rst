.. ---------------------------------------------------------------------------
.. integration.rst  Notes for integrating the block at the chip top
.. ---------------------------------------------------------------------------

===============================
Risley-CPF integration notes
===============================

1 Placement in the chip
=======================

Risley-CPF is a hard block of 2.150 mm by 1.540 mm (runs clean-05, clean-06). The
correlator stream and the sideband enter and leave on the west edge, the
navigation stream on the east edge, and clocks, resets and test pins on the
south edge. The correlator bank should therefore sit west of the block and the
navigation processor's interface east of it.

2 Clocks and resets
===================

The clocks and resets are given in the following table.

.. list-table::
   :header-rows: 1

   * - Pin
     - Frequency
     - Note
   * - ``clk_core``
     - 81.84 MHz
     - south pin in the centre gap; the tree is built inside the block
   * - ``clk_nav``
     - 50 MHz
     - south pin in the east gap; asynchronous to ``clk_core``
   * - ``rst_core_n``
     - --
     - asynchronous, active low, at least 320 ns in ``func``
   * - ``rst_nav_n``
     - --
     - asynchronous, active low, at least 320 ns in ``func``

Both resets are synchronized inside the block on assertion and on release,
and each acts after two rising edges of its own clock, so both clocks must
run while a reset is held. The behaviour of each reset alone and of both
together is given in the block interface document, section 7.

3 Port timing
=============

Port budgets count from the mean clock arrival at the block's port registers.
The budgets are given in the following table for ``func`` and ``idle``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``cor_valid``, ``cor_config``, ``cor_channel``, ``cor_data``
     - clk_core
     - 0 / 4.9 ns
     - --
   * - ``cor_ready``, ``side_*``
     - clk_core
     - --
     - 0 / 5.5 ns
   * - ``nav_ready``
     - clk_nav
     - 0 / 10 ns
     - --
   * - ``nav_valid``, ``nav_data``
     - clk_nav
     - --
     - 0 / 10 ns
   * - ``scan_in``
     - clk_core
     - 0 / 4.0 ns
     - --
   * - ``scan_out``
     - clk_core
     - --
     - 0 / 4.0 ns
   * - ``scan_en``, ``test_mode``
     - clk_core
     - 0 / 2.0 ns
     - --

Inputs are taken as driven by ``sky130_fd_sc_hd__buf_4``. Outputs are
specified for 10 fF on the west and south edges and 20 fF on the east edge.
In ``shift`` every port has 16 ns of the 40 ns tester cycle.

4 Test
======

There are nine scan chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 7
are clocked by ``clk_core`` and chain 8 by ``clk_nav``. During shift,
``scan_en`` and ``test_mode`` are high, both clocks carry the 25 MHz tester
clock, and the tester holds both resets. ``scan_en`` forces every SRAM chip
select inactive, so shifting never writes a bank.

5 Power
=======

The block has one supply, ``VDD`` and ``VSS``, whose pins are its met5
straps. The cells' ``VPWR``/``VGND`` and the SRAMs' ``vccd1``/``vssd1`` join
these nets. Signals use met1 to met4 only.
Static IR drop within the block is to stay within 3% per rail with each SRAM
at 4 mW. Sign-off of the sample revision's final database (run eco-01)
measured 0.036% on ``VDD`` and 0.024% on ``VSS``. The share of the chip's
drop budget that falls to the block must be agreed at the chip level, since
the drops of the two levels add.

6 Views
=======

Both revisions are delivered with the same set of views, built by ``make``
from each revision's final database, as listed in the following table.
Each corner's Liberty model is written in a session of its own, with the
extraction by the kit's rules for that corner, and carries the revision's
functional constraints.

=============================  ==========================================  =====================================================
View                           Sample (``risley_cpf``)                     Production (``risley_cpf_prod``)
=============================  ==========================================  =====================================================
GDS                            ``build/flow/final.gds``                    ``build/flow/production/final.gds``
abstract LEF, netlists,        ``build/flow/views_handoff/``               ``build/flow/production/views_handoff/``
Liberty (ss, ff), SDC, SPEF
constraints                    ``constraints/func.sdc``                    ``constraints/production/func.sdc``
=============================  ==========================================  =====================================================

The production revision differs from the sample only by buffers and cell
sizes. Its ports, pins, outline, clock trees, flops and SRAMs are those of
the sample, so the two abstracts have the same pins and outline. Its
constraints hold a hold uncertainty of 0.06 ns and a maximum transition of
1.0 ns.
