.. ---------------------------------------------------------------------------
.. checks-01.rst  Scan shift and clock gating on the placed database
.. ---------------------------------------------------------------------------

====================================================
Scan shift and clock gating on the placed database
====================================================

The two checks of scan and clock gating were run on a copy of the placed
database (``build/flow/place.odb``, 6,449 flops, 169 clock gates, eight
banks). Both passed. Each was then run on a damaged input and failed there,
as recorded in section 3.

1 Scan shift
============

``make scan-check`` writes the database's netlist with OpenROAD and traces
every chain from its ``scan_out`` back through buffers and scan flops to its
``scan_in``. The chain lengths and clocks below come from that trace, not from
the flow's chain report, and agree with it. The netlist is then simulated in
Icarus with the kit's cell models and the SRAM model, in shift mode
(``scan_en`` and ``test_mode`` high, both clocks at 40 ns, both resets held
inactive, other inputs low). Every bank is loaded with a known word at each
address before the first edge. Each chain gets its own pseudo-random stream of
1,656 bits, and every bit must leave ``scan_out`` exactly as many cycles
later as the chain has flops. The run takes about 2.5 minutes. The results
per chain are given in the following table.

=======  ==========  ======  ===============  ============  ======
Chain    Clock       Flops   Bits compared    Wrong bits    Result
=======  ==========  ======  ===============  ============  ======
0 to 4   clk_core    796     860              0             pass
5 to 7   clk_core    795     861              0             pass
8        clk_nav     84      1,572            0             pass
=======  ==========  ======  ===============  ============  ======

All 6,449 flops stand in exactly one chain. No word of the eight banks changed,
and every ``csb0`` and ``csb1`` pin was high at every clock edge of the shift.
The last lines of the run were:

.. code-block:: text

   bank u_bank_state.u_macro           0 of 256 words changed  pass
   chip selects not high at a clock edge: 0  pass
   flops in chains: 6449 of 6449  pass
   SCAN SHIFT PASS: 9 chains, 1656 shift cycles at 40 ns

A chain one flop shorter or longer than traced would show about half of its
compared bits wrong (419 of 860 on chain 0, 751 of 1,572 on chain 8, worked
out from the same run).

2 Clock gating
==============

``make gating-check`` follows the clock pin of every flop back through
buffers, inverters and clock gates to a clock port, in the database itself.
Of 6,449 flops, 6,220 are behind at least one gate (96.4%), against the
specification's minimum of 90%. The 229 flops without a gate are given by
unit in the following table.

===================  ======  ===============================================
Unit                 Flops   Registers
===================  ======  ===============================================
``u_ingest``         133     busy vector and start marks (64 each), entry
                             valid and service, ``ready_q``
``u_fifo``           29      read side on clk_nav, write pointer on clk_core,
                             pointer and reset synchronizers
``u_estimator``      25      sequencing and valid bits
``u_discriminator``  13      sequencing and valid bits
bank wrappers        8       read pending bit of each bank
``u_output``         7       ``gate_q``, ``hand_q``, ``reserved``
``u_kalman``         5       ``gate_q`` and the four lanes' ``valid_sum``
``u_reciprocal``     4       valid bits of the pipeline
reset synchronizers  4       two stages each for the core and nav resets
``u_scheduler``      1       ``gate_q``
===================  ======  ===============================================

Most are the enables of the unit gates, valid and sequencing bits,
synchronizers, and the ingest state that the specification keeps clocking in
idle. A count from the written
netlist by a separate trace gave the same 6,220.

3 Failure on bad inputs
=======================

Each check was run on damaged copies in ``build/checks/bad``. Every one of
them ended with status 1, as the following table shows.

==========================================  =========================================================
Input                                       Result
==========================================  =========================================================
netlist, SCE of ``u_scheduler.cov_addr1``   chain 3: 522 of 860 bits wrong, first wrong bit at cycle
``[2]_reg`` (flop 401 of chain 3) tied low  796, other chains and banks pass
netlist, ``csb0`` of ``u_bank_cov2`` taken  174 of 256 words of ``u_bank_cov2`` changed, chip
from the chain flop                         selects not high at 940 clock edges
``u_scheduler.ctx_channel[17]_reg``
netlist, SCD of a chain 5 flop tied low     ``chain 5: net 1'b0 has no driver``, before simulation
database, the 1,529 flops of                ``72.8% of flops behind a gate, below 90%``
``u_scheduler`` moved onto ``clk_core``
missing database, ``PDK_ROOT`` unset,       ``not found`` or ``PDK_ROOT is not set``
tool not on the path
==========================================  =========================================================

The broken chip select also shows that ``web0`` of the covariance banks
toggles during shift, so the forced ``csb`` is the only guard of the
bank contents there.

4 Not checked
=============

The simulation is functional. Cells have no delay, and flops and latches one
unit from clock to output, so shift timing and hold on the chains are left to static timing
in the shift mode. Icarus cannot bind the macro model's memory, which is used
before its declaration, so the check compiles a copy of the model in its
build folder with that declaration moved up. Shift was simulated with the
resets inactive only. Capture cycles, the order of the chains against the
floorplan (held by the floorplan check) and a routed database were not
covered, because the flow ends at placement.
