# -----------------------------------------------------------------------------
# extract.tcl  Corner parasitics of a routed stage, in a session of its own
# -----------------------------------------------------------------------------
# Reads $out/$FLOW_STAGE.odb and writes $out/${FLOW_STAGE}_max.spef with the
# kit's maximum RC rules (slow corner) or ${FLOW_STAGE}_min.spef with its
# minimum RC rules (fast corner), as FLOW_RC says (flow/rc.tcl). The route
# stage's own extraction uses the platform's single typical rule set, which
# read setup 0.38 ns better than sign-off on route-06 (-0.14 against -0.52 ns
# in func), so the ECO stage judges its repair on these instead. The
# database is not written back.
source flow/setup.tcl
source flow/rc.tcl

set stage $::env(FLOW_STAGE)
if {![file exists $out/$stage.odb]} {
    error "$out/$stage.odb not found"
}
read_db $out/$stage.odb
rc_extract $::env(FLOW_RC) $out/${stage}_$::env(FLOW_RC).spef
