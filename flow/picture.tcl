# -----------------------------------------------------------------------------
# picture.tcl  Instance boxes by unit for the layout picture
# -----------------------------------------------------------------------------
# Usage: openroad -exit flow/picture.tcl with FLOW_PICTURE_DB and FLOW_PICTURE_BOXES set
read_db $::env(FLOW_PICTURE_DB)
set block [ord::get_db_block]
set boxes [open $::env(FLOW_PICTURE_BOXES) w]

# Die outline
set die [$block getDieArea]
puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# Placed instances, grouped by the unit that owns them
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set unit macro
    } elseif {[string match "*TAP*" [$master getName]] || [string match "*tap*" [$master getName]]} {
        continue
    } elseif {[regexp {^u_kalman\.gen_lane\\?\[(\d+)\\?\]} $name -> lane]} {
        set unit lane$lane
    } elseif {[regexp {^(u_[a-z0-9_]+)\.} $name -> owner]} {
        set unit $owner
    } else {
        set unit other
    }
    set box [$inst getBBox]
    puts $boxes "$unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $boxes
