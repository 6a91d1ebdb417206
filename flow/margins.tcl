# -----------------------------------------------------------------------------
# margins.tcl  Routing blockages on the die margins away from pins
# -----------------------------------------------------------------------------
# The ring between core and die holds no cells, so the global router takes it
# as a free detour: a 200 um net of run place-10 went 2,974 um round the
# south-west of the die (0.47 pF behind a nand2_1). The ring is blocked on
# every signal layer except within 30 um of a pin.
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set reach [ord::microns_to_dbu 30]
# The blocked ring starts 1 um outside the core: reaching the core's edge, it
# stood 0.085 um from the met1 pins of cells in the last sites, and the
# detailed router marked 16 spacing faults against it (run route-05)
set setback [ord::microns_to_dbu 1]

# Pin positions by side
set positions {left {} right {} bottom {} top {}}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x <= [$core xMin]} {
            dict lappend positions left $y
        } elseif {$x >= [$core xMax]} {
            dict lappend positions right $y
        } elseif {$y <= [$core yMin]} {
            dict lappend positions bottom $x
        } else {
            dict lappend positions top $x
        }
    }
}

# Spans of a side that no pin comes within reach of
proc open_spans {low high positions reach} {
    set spans {}
    set start $low
    foreach position [lsort -integer $positions] {
        set end [expr {$position - $reach}]
        if {$end > $start} {
            lappend spans [list $start $end]
        }
        set start [expr {max($start, $position + $reach)}]
    }
    if {$high > $start} {
        lappend spans [list $start $high]
    }
    return $spans
}

set closed 0
foreach side {left right bottom top} {
    if {$side in {left right}} {
        set spans [open_spans [$die yMin] [$die yMax] [dict get $positions $side] $reach]
    } else {
        set spans [open_spans [$die xMin] [$die xMax] [dict get $positions $side] $reach]
    }
    foreach span $spans {
        lassign $span a b
        switch $side {
            left   { set box [list [$die xMin] $a [expr {[$core xMin] - $setback}] $b] }
            right  { set box [list [expr {[$core xMax] + $setback}] $a [$die xMax] $b] }
            bottom { set box [list $a [$die yMin] $b [expr {[$core yMin] - $setback}]] }
            top    { set box [list $a [expr {[$core yMax] + $setback}] $b [$die yMax]] }
        }
        foreach layer {met1 met2 met3 met4} {
            odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$box
        }
        incr closed
    }
}
puts "margins: $closed spans of the die margin blocked on met1 to met4"
