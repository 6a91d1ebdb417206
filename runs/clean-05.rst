.. ---------------------------------------------------------------------------
.. clean-05.rst  Sample rebuilt on the mended RTL and the wider outline
.. ---------------------------------------------------------------------------

==============================================================
Run clean-05: sample rebuilt on the mended RTL and new outline
==============================================================

1 Cause
=======

Three changes needed a new layout. The RTL was mended for two reset bugs
(commit 0c76a10): the FIFO now empties on a navigation reset through a
handshake with the core, and a record's sideband beat leaves with its FIFO
write and survives a core reset that acts after it. The outline of run
clean-04 had an aspect of 1.28 against the 1.4 that the requirements ask
for, since the 70 um gaps and the bank rows fixed the width. And the SRAM's
address and mask pins were allowed 1.5 ns of transition at every corner,
far outside the macro's characterized input slew of 0.04 ns.

2 Fix
=====

- Gaps of 115 um between the banks. With the mended netlist (A = 551,548
  um2 with scan flops) the core is 2,129.80 by 1,517.76 um, aspect 1.403,
  and the die 2,150.04 by 1,539.52 um (1.397), at 44.2% utilization.
- The flow's SRAM Liberty holds ``addr0``, ``addr1`` and ``wmask0`` to
  0.10 ns. A first placement with 0.06 ns showed that ``repair_design``
  does not mend these pins: 100 of them read up to 0.583 ns behind ``buf_1``
  repeaters. The global-route stage therefore puts a ``buf_12`` in front
  of every pin over 0.054 ns. On that placement, with its estimate of the
  wires, the worst pin fell from 0.575 to 0.090 ns. The first placement was
  stopped after its tree, and make built the sample again from the
  floorplan with the final settings.

3 Run
=====

Make built the sample from synthesis to GDS in an empty folder at eleven
threads (``make final FLOW_BUILD=build/flow THREADS=11``; synthesis by an
earlier ``make synth`` in the same folder). The following table gives each
stage.

==============  ========  =============================================
Stage           Time      Result
==============  ========  =============================================
synth           114 s     A = 551,548 um2 with scan flops (floorplan)
floorplan, pdn  11 s      core 2,129.80 x 1,517.76 um, aspect 1.403
place           1,618 s   setup +0.017 ns, hold +0.014 ns; 44.2%
cts             666 s     setup -0.172 ns, hold +0.022 ns, 187 hold
                          buffers; target 5.271 ns
grt             823 s     100 SRAM pins buffered; setup -0.852 ns after
                          repair, overflow 10 after the incremental route
grt_route       220 s     setup -1.191 ns, TNS -45.4 ns, overflow 0
route           5,961 s   setup -0.722 ns, TNS -7.4 ns, hold -0.040 ns,
                          104 markers
eco             2,349 s   before -0.861 ns; sized +0.056 ns; after the
                          route -2.068 ns, TNS -126.6 ns, hold +0.050 ns
eco2            2,558 s   before -2.068 ns; sized +0.057 ns; after the
                          route +0.023 ns, hold +0.050 ns
eco3            2,652 s   8 slew and 2 capacitance pins before; after
                          +0.053 ns, hold +0.050 ns, 10 slew pins over
                          (the flow's SRAM pin limit included), 0 open
patch, gds      about     29 nets patched at the turned banks' stubs
                3 min
==============  ========  =============================================

Setup at global route read 1.0 ns worse than on the tree of run clean-04
(-1.191 against -0.193 ns). Its worst paths are the MAC lanes' multiplier paths
(lane 3 ``issue_b`` to ``prod_u``), whose capture leaves arrived 0.78 ns
before the launch leaves: the insertion delay of about 5 ns carries 5% of
derate on each side of a path whose branches part at the tree's arms. The
ECO rounds' sizing against the extraction closed it (+0.056 and +0.057 ns
before their routes). The first round's route then read -2.068 ns: a
resized ``clkbuf_4`` (``place15704``) was legalised 200 um from its four
loads, and its net read 0.46 pF and 2.04 ns of slew. The second round
mended it by sizing and read +0.023 ns after its route.

The floorplan check passes on the placement (outline aspect 1.397, gaps
115 um, utilization 44.2%); after the tree the east section reads 66.5%
against 62% (west 56.5%, centre 51.7%).


The sign-off of the final database, with make signoff's command
(``signoff run signoff/risley_cpf.toml -D flow=build/flow -j 10 --record``)::

    figures: ... cell_area_um2=7.2199e+05 wire_length_um=4.1583e+06 power_mw=102.28 ... setup_slack_ns=0.054284 hold_slack_ns=0.050201 ...
    SIGNOFF FAIL risley_cpf (not signed off): 27 passed; failed: crossings, electrical

The crossing entry named the handshake's write-side flop without the
``_reg`` that the netlist gives it; with the name mended, ``signoff run
--only crossings`` on the same database passes 8 of 8. The electrical check
fails on one pin at ss: ``u_bank_config.u_macro/din0[10]`` at 1.579 ns
against 1.5 ns in every mode. The own checks on the final database are
given in the following table (``make`` targets of ``make signoff``, four
threads).

==============================  =================  =========  ======
Check                           clean-05           Limit      Result
==============================  =================  =========  ======
idle power / full load          14.11 % (6.755 of  15 %       pass
                                47.886 mW)
clk_core insertion at ss        5.364 ns           3.5 ns     miss
clk_core skew at ss / ff        0.660 / 0.244 ns   0.7 ns     pass
flops behind clock gates        96.6 %             90 %       pass
scan shift, nine chains         pass               --         pass
hold buffers                    0.38 %             8 %        pass
SRAM pins at ss                 9 of 100 over,     0.10 ns    miss
                                worst 0.664 ns
SRAM pins at ff                 19 of 100 over,    0.04 ns    miss
                                worst 0.284 ns
east section, tree / routing    66.5 / 69.1 %      62 %       miss
west, centre after routing      59.0 / 55.4 %      62 %       pass
==============================  =================  =========  ======

4 Not done
==========

- The electrical miss at ``u_bank_config.u_macro/din0[10]`` and the SRAM
  address and mask pins over their bounds (the worst, ``u_bank_cov0``'s
  ``addr1[4]``, at 0.664 ns at ss) need an ECO round; none was run.
- The production revision was not built on this sample.
- A resized driver may be legalised far from its loads in an ECO round
  (``place15704``, 200 um). The round's legalisation has no bound on it.
- The own checks were first started with four threads against a build of
  eleven; ``make clock-check`` then had the tree stage as a prerequisite,
  whose hash holds the thread count, and make rebuilt the floorplan and
  power grid and started the placement before it was stopped. The stages
  from the placement on were kept, and the check no longer has a stage as
  prerequisite.
