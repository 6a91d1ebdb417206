# -----------------------------------------------------------------------------
# production_round.tcl  Entry of the production revision's rounds
# -----------------------------------------------------------------------------
# Runs one round of eco/production.tcl (eco/production.mk) with the global
# route of its changed nets held to the router's first pass. The router of
# this version takes the wires that stay as blockages and then reads the
# cells around many changed pins as full, and its 50 iterations against
# that overflow sent short nets far round it: on run clean-06's production
# round 2, net _033721_, 102 um between its two pins, got guides over 559 by
# 573 um and 470 fF against 49 fF at the start. On that round's database,
# 1,908 nets of the rounds' buffers, their wires taken out, got 735,408 um
# of global route with the 50 iterations and 404,105 um with none, for
# 267,075 um between their pins; of their 1,172 two-pin nets 118 got guides
# spanning over 1.5 times their pins plus 30 um with the iterations, and one
# with none. The overflow that is left is
# the detailed router's to mend on the real tracks.
#
# The sample's third and fourth ECO rounds (flow/flow.mk) run
# eco/production.tcl directly, with the router's 50 iterations, as they
# were built and signed off in run clean-06.
if {[info commands production_stock_global_route] eq ""} {
    rename global_route production_stock_global_route
}
proc global_route {args} {
    if {"-start_incremental" ni $args && "-end_incremental" ni $args && "-congestion_iterations" ni $args} {
        lappend args -congestion_iterations 0
    }
    puts "production: global_route $args"
    production_stock_global_route {*}$args
}
source eco/production.tcl
