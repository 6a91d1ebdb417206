.. ---------------------------------------------------------------------------
.. eco-02.rst  Sample: a third ECO round for the SRAM outputs
.. ---------------------------------------------------------------------------

=======================================================
Run eco-02: the sample's third ECO round, SRAM outputs
=======================================================

1 Cause
=======

After the metal patch (run patch-01) the sample's one open sign-off item
was ``u_bank_cov3.u_macro/dout1[19]`` at 28.15 fF against the SRAM's
27.56 fF at ss. Its net runs 95 um to the ``buf_4`` ``wire15575``, 80 um
away. The flow's timing session reads the pin over its limit in the
verbose report, but this version's violator list and count leave it out
(runs/prod-03.rst, section 3), so that the ECO rounds never saw it.

A third round of the sample's own ECO script (``flow/eco.tcl``) was tried
first and stopped after its repair step: ``repair_design`` found 7
capacitance violations and mended none (no buffer, no resize)::

    final |     +0.0% |       0 |       0 |            11 |         0
    [INFO RSZ-0036] Found 7 capacitance violations.

2 Fix
=====

The round ``eco3`` (``make eco3``) runs the production ECO's closing round
(``eco/production.tcl``, ``ECO_CLOSING=1``) under the sample's own
constraints (``ECO_FUNC_SDC``, ``ECO_FLOW_SDC``) and a transition target of
1.275 ns, 15% under the sample's 1.5 ns limit. Its SRAM-output rule buffers
every output whose net reaches 95% of the limit in the extraction. The
metal patch (``flow/pin_patch.py``) then runs on ``eco3``, and the patched
``eco3`` is the sample's final database. The production revision keeps its
start at the second round (``eco2``): its round 7 buffers the same SRAM
outputs by the same rule.

3 Result
========

The round ran at seven threads on ``build/run08``::

    production: before       setup WNS 0.052 ns, TNS 0.0 ns at ss; hold WNS 0.050 ns at ff; 0 slew and 0 capacitance violations
    production: 3 macro outputs at 95% of 27.56 fF or more
    production: pass 1, 15 nets over the limits: 10 drivers resized, 5 buffered, 0 to route again, 0 left
    production: 5 cells added, 10 resized, 5 moved (0.00% of 116237), 0 removed; 37 nets to route again
    [INFO GRT-0018] Total wirelength: 17139 um
    production: 1 nets break an antenna rule ahead of diode round 1
    production: 0 nets break an antenna rule ahead of diode round 2
    production: 0 open nets after the route:
    production: after        setup WNS 0.052 ns, TNS 0.0 ns at ss; hold WNS 0.050 ns at ff; 0 slew and 0 capacitance violations

Beside the three SRAM outputs, twelve nets were over the 1.275 ns target
(none over the 1.5 ns limit). A fresh session on the round's database and
extraction read no SRAM output at 95% of the limit or more.

4 Sign-off
==========

The metal patch ran on ``eco3`` as on ``eco2`` (24 markers on the same 20
nets to 0, none new), and the patched ``eco3`` is the sample's final
database. The row ``risley_cpf:electrical`` was taken out of
``signoff/pending``, and the database signed off in full with ``--record``
(``signoff run signoff/risley_cpf.toml -D flow=build/run08 -j 7``)::

    PASS  electrical   28 of 28 items passed, 359 s
    PASS  routing      6 of 6 items passed, 555 s
    PASS  drc          3 of 3 items passed, 1721 s
    SIGNOFF PASS risley_cpf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.053 ns in ``func`` at ss, hold +0.050 ns, cell area 698,098 um2,
wire length 3.86 m. The production revision was signed off again against
this database as its base (runs/prod-03.rst, section 5).

The project's own checks on this database, with the commands of ``make
signoff``: clock insertion 4.407 ns at ss against 3.5 ns (miss), skew
0.484 ns at ss and 0.201 ns at ff, clock gating 96.6%, hold buffers 0.28%
of cell area, band sections 63.3% after the tree and 65.6% after routing in
the east against 62% (miss), the scan shift through all nine chains
(pass), and idle power 17.86% of full load (8.284 of 46.381 mW) against
15% (miss).

5 Weaknesses
============

* The production revision starts from ``eco2``, not from this round, so
  its database does not hold this round's five buffers and ten resized
  cells; its own round 7 buffers the same SRAM outputs by the same rule.
  Its sign-off against this base counts them among its changes.
* The round took the whole production closing round, so twelve nets
  between 1.275 and 1.5 ns were mended too, which the sample's limit did
  not call for.
