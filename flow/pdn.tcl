# -----------------------------------------------------------------------------
# pdn.tcl  Power grid on met4 and met5 with SRAM connections
# -----------------------------------------------------------------------------
source flow/setup.tcl
read_db $out/floorplan.odb

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# =============================================================================
# Turned banks
# =============================================================================
# Once turned, the SRAM's met4 ring bars run parallel to met5, so no core
# strap crosses them. Each bar gets a met5 strap of its own laid over it,
# running the full core width, and the regular met5 straps are kept clear of
# those bars by a spacing band.
set bars {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set orient [$inst getOrient]
    if {![$master isBlock] || $orient ni {R90 R270 MXR90 MYR90}} {
        continue
    }
    # A quarter turn maps the master's x onto the instance's y, counted from
    # the bottom (R90, MXR90) or from the top (R270, MYR90).
    set bottom [[$inst getBBox] yMin]
    set width  [$master getWidth]
    foreach mterm [$master getMTerms] {
        switch [$mterm getSigType] {
            POWER   { set net VDD }
            GROUND  { set net VSS }
            default { continue }
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "met4" || [$box getDX] > [$box getDY]} {
                    continue
                }
                if {$orient in {R90 MXR90}} {
                    dict set bars [list $net [expr {$bottom + [$box xMin]}] [expr {$bottom + [$box xMax]}]] 1
                } else {
                    dict set bars [list $net [expr {$bottom + $width - [$box xMax]}] [expr {$bottom + $width - [$box xMin]}]] 1
                }
            }
        }
    }
}
if {[dict size $bars] == 0} {
    error "no turned SRAM bank found for the met5 bar straps"
}

# =============================================================================
# Core grid
# =============================================================================
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.60 -pitch 27.14 -offset 13.57

# Regular met5 straps in the spans between bar groups
set strap_width 1.60
set strap_pitch 27.20
set clearance   4.0
set edges [list $core_y0]
foreach key [lsort -index 1 -integer [dict keys $bars]] {
    lassign $key net y0 y1
    lappend edges [expr {[ord::dbu_to_microns $y0] - $clearance}] [expr {[ord::dbu_to_microns $y1] + $clearance}]
}
lappend edges $core_y1
set spans {}
foreach {low high} $edges {
    if {$high - $low > $strap_pitch} {
        lappend spans [list $low $high]
    }
}
foreach span $spans {
    lassign $span low high
    set count [expr {int(($high - $low - $strap_width) / $strap_pitch)}]
    add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $strap_pitch \
        -offset [expr {$low - $core_y0 + ($high - $low - $count * $strap_pitch) / 2}] -number_of_straps $count
}

# Bar straps, centred on the bars (pdngen's offset is to the centre line)
# Each ring has a ground and a power bar side by side at each end, and both
# go in one stripe call; pdngen drops a second call's strap beside the first.
set ordered [lsort -integer -index 1 [dict keys $bars]]
foreach {lower upper} $ordered {
    lassign $lower first low_y0 low_y1
    lassign $upper second high_y0 high_y1
    if {$first eq $second} {
        error "bars at [ord::dbu_to_microns $low_y0] and [ord::dbu_to_microns $high_y0] are both on $first"
    }
    set low_centre  [ord::dbu_to_microns [expr {($low_y0 + $low_y1) / 2}]]
    set high_centre [ord::dbu_to_microns [expr {($high_y0 + $high_y1) / 2}]]
    add_pdn_stripe -grid core -layer met5 -width $strap_width -offset [expr {$low_centre - $core_y0}] \
        -spacing [expr {$high_centre - $low_centre - $strap_width}] -pitch [expr {$core_y1 - $core_y0}] \
        -number_of_straps 1 -starts_with [expr {$first eq "VDD" ? "POWER" : "GROUND"}]
}

add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# =============================================================================
# SRAM grids
# =============================================================================
# The core met5 straps pass over every bank; the banks' own met4 ring bars
# take the vias.
define_pdn_grid -name sram_upright -voltage_domains CORE -macro -cells $sram \
    -orient {R0 MX MY R180} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram_upright -layers {met4 met5}

define_pdn_grid -name sram_turned -voltage_domains CORE -macro -cells $sram \
    -orient {R90 R270 MXR90 MYR90} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram_turned -layers {met4 met5}

pdngen

# =============================================================================
# Checks
# =============================================================================
foreach net {VDD VSS} {
    check_power_grid -net $net
}
checkpoint pdn
