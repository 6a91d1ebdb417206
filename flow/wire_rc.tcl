# -----------------------------------------------------------------------------
# wire_rc.tcl  Signal wire model for the estimates ahead of global routing
# -----------------------------------------------------------------------------
# Sourced after the platform's setRC.tcl. The platform models every signal
# wire as met1 (0.172 fF/um). On the routed netlist of run route-05 that
# model read setup at -1.199 ns (TNS -128 ns) where the same netlist with its
# extracted parasitics read -2.150 ns (TNS -443 ns): over 4,280 sampled
# nets the extracted wire capacitance was 1.28 times the estimate, and 1.34
# times on nets above 20 fF. With 0.224 fF/um (1.3 times) the estimate read
# -2.131 ns (TNS -593 ns); the resistance moved it by under 5 ps between
# 0.4 and 0.893 ohm/um, so the platform's value is kept. Placement and the
# tree's repair are timed with this model. The clock
# model is the platform's: the tree's insertion delay at ss read 4.275 ns
# on it and 4.308 ns extracted (route-05).
set_wire_rc -signal -resistance 8.929e-4 -capacitance 2.24e-4
