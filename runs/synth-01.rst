.. ---------------------------------------------------------------------------
.. synth-01.rst  First full-size synthesis and the choice of LANES
.. ---------------------------------------------------------------------------

===========================================
Run synth-01: first full-size synthesis
===========================================

1 Run
=====

The RTL of commit 47d1d71 (``LANES = 4``, 64 channels, eight SRAM macros)
was synthesized by ``flow/synth.tcl`` with the delay-oriented ABC script
``flow/abc.script`` at ss_100C_1v60 and a 12.219 ns target. The cell
counts per unit are given in the following table, taken from
``synth_units.rpt``. The lanes' row is the whole block less the other rows,
since the report counts ``u_kalman`` without its lanes.

=====================  ======  =========  ====================
Unit                   Cells   Area um2   Plan (cells)
=====================  ======  =========  ====================
4 x cpf_mac_lane       27,427  --         12,000
u_kalman, less lanes   14,297  88,800     2,500
u_estimator            7,893   50,400     4,000
u_discriminator        7,054   42,500     5,000
u_scheduler            5,500   52,200     2,000
u_reciprocal           5,414   26,000     3,500
u_ingest               2,318   15,400     1,500
u_fifo                 1,637   18,000     2,500
u_output               475     7,220      2,000
eight banks            472     --         1,000
reset sync, sideband   56      860        --
whole block            72,543  446,170    36,000
=====================  ======  =========  ====================

The report's own lines::

       72543 1.97E+06 cells
    Chip area for module '\risley_cpf': 1971867.059200
      of which used for sequential elements: 129334.041600 (6.56%)

The block holds 6,449 flip-flops and 169 clock gates.

2 Diagnosis
===========

The standard-cell area, 0.446 mm2, lies inside the plan's range of 0.40 to
0.50 mm2, but the count is twice the planned 36,000. The delay-oriented
mapping builds the multipliers and adders from small two-input cells (mean
6.2 um2 per cell), so an 18 x 18 multiplier takes about 2,900 cells where an
area mapping takes about 1,200. A unit synthesis of the MAC lane with the
plain area mapping met only -12.8 ns of slack at ss, so the delay mapping
stays.

3 Decision
==========

``LANES`` stays at 4. Of the values that sustain 32 cycles per update (4, 5
and 6), 4 is nearest the planned size, and 5 and 6 add lanes that the
schedule of section 7.4 leaves idle. The planned size in the specification is
corrected to the measured figure, which is within the locked limit of 72,000
cells plus the 1.5 times allowance for the synthesized netlist. No function
was cut or padded.
