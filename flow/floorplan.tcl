# -----------------------------------------------------------------------------
# floorplan.tcl  Outline, macro rows, pins, taps and scan flops
# -----------------------------------------------------------------------------
source flow/setup.tcl

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $views/$sram.lef
read_verilog $out/synth.v
link_design $top
read_sdc constraints/flow.sdc

set block [ord::get_db_block]
proc dbu {microns} {
    return [ord::microns_to_dbu $microns]
}
proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# =============================================================================
# Scan flops
# =============================================================================
# Flops become scan flops before the outline is sized, so that the measured
# area is the one that will be placed. Chains are stitched after placement.
set_dft_config -max_chains 9 -clock_mixing no_mix
scan_replace

# =============================================================================
# Plan settings
# =============================================================================
set utilization  0.45
set macro_gap    115.0
set halo         10.0
set tie_strip    15.0
set write_channel 30.0
set site_width   0.46
set row_height   2.72
set die_margin_x [expr {ceil(10.0 / $site_width) * $site_width}]
set die_margin_y [expr {ceil(10.0 / $row_height) * $row_height}]

# Banks by row, west to east, with their orientations
# Covariance banks keep port 1 (read data, top edge as drawn) toward the band.
# Turned banks face port 0 data toward the centre and its control pins toward
# the band, which leaves their port 1 ties on the outer core edges.
set bank_plan {
    south { state MYR90  cov2 R0  cov3 R0  est1 R270  }
    north { config R90   cov0 MX  cov1 MX  est0 MXR90 }
}

# =============================================================================
# Banks by query
# =============================================================================
set banks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] eq $sram} {
        if {![regexp {u_bank_([a-z0-9]+)} [$inst getName] -> bank]} {
            error "SRAM [$inst getName] is not inside a u_bank_* wrapper"
        }
        dict set banks $bank $inst
    }
}
foreach {row plan} $bank_plan {
    foreach {bank orient} $plan {
        if {![dict exists $banks $bank]} {
            error "no $sram instance found for bank $bank"
        }
    }
}
if {[dict size $banks] != 8} {
    error "expected 8 SRAM banks, found [dict size $banks]: [dict keys $banks]"
}
set sram_master [[dict get $banks cov0] getMaster]
set sram_width  [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]

# =============================================================================
# Outline from the measured cell area
# =============================================================================
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}

# Core width is fixed by the rows: two turned banks, two upright banks,
# three gaps and the two tie strips.
set turned_width  $sram_height
set turned_height $sram_width
set core_width [expr {2 * $turned_width + 2 * $sram_width + 3 * $macro_gap + 2 * $tie_strip}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]

# Area covered by a set of rectangles, summed over the grid of their edges
proc union_area {boxes} {
    set xs {}
    set ys {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set xa [lindex $xs $i]
        set xb [lindex $xs [expr {$i + 1}]]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set ya [lindex $ys $j]
            set yb [lindex $ys [expr {$j + 1}]]
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$xa >= $x0 && $xb <= $x1 && $ya >= $y0 && $yb <= $y1} {
                    set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
                    break
                }
            }
        }
    }
    return $area
}

# Bank boxes in core coordinates, south row from the bottom edge; the north
# row is its mirror image
set x $tie_strip
set bank_boxes {}
foreach {bank orient} [dict get $bank_plan south] {
    if {[string match cov* $bank]} {
        set box [list $x $write_channel [expr {$x + $sram_width}] [expr {$write_channel + $sram_height}]]
    } else {
        set box [list $x $tie_strip [expr {$x + $turned_width}] [expr {$tie_strip + $turned_height}]]
    }
    dict set bank_boxes $bank $box
    set x [expr {[lindex $box 2] + $macro_gap}]
}

# Keep-outs of the south row: banks with halos reaching down to the edge
# (tie strips and write channels), the tie strips on the side edges and the
# routing channels in the gaps
set keepouts {}
dict for {bank box} $bank_boxes {
    lassign $box x0 y0 x1 y1
    lappend keepouts [list hard [expr {$x0 - $halo}] 0 [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}
set row_top [expr {$tie_strip + $turned_height + $halo}]
lappend keepouts [list hard 0 0 $tie_strip $row_top]
lappend keepouts [list hard [expr {$core_width - $tie_strip}] 0 $core_width $row_top]
set centre_x0 [lindex [dict get $bank_boxes cov2] 2]
set centre_x1 [lindex [dict get $bank_boxes cov3] 0]
set centre_y1 [expr {[lindex [dict get $bank_boxes cov2] 3] + $halo}]
lappend keepouts [list soft $centre_x0 0 $centre_x1 $centre_y1]

# The outer gaps are routing channels too. With logic in them, global routing
# overflowed at their mouths (run cts-03), so each gets a soft blockage
# between the halos, as deep as the turned bank, and counts as unusable.
foreach {west east} {state cov2 cov3 est1} {
    lassign [dict get $bank_boxes $west] - - west_x1 west_y1
    lassign [dict get $bank_boxes $east] east_x0 - - east_y1
    lappend keepouts [list soft [expr {$west_x1 + $halo}] 0 [expr {$east_x0 - $halo}] \
        [expr {max($west_y1, $east_y1) + $halo}]]
}

# Core height that leaves 45% of the usable area to cells
set boxes {}
foreach keepout $keepouts {
    lappend boxes [lrange $keepout 1 end]
}
set row_excluded [union_area $boxes]
set usable_target [expr {$cell_area / $utilization}]
set core_height [expr {($usable_target + 2 * $row_excluded) / $core_width}]
set core_height [expr {max($core_height, 2 * $row_top + 20 * $row_height)}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set aspect [expr {$core_width / $core_height}]
set usable [expr {$core_width * $core_height - 2 * $row_excluded}]

puts [format "floorplan: cell area %.0f um2, usable %.0f um2, utilization %.1f%%" $cell_area $usable [expr {100.0 * $cell_area / $usable}]]
puts [format "floorplan: core %.2f x %.2f um, aspect %.3f, band %.1f um" $core_width $core_height $aspect [expr {$core_height - 2 * $row_top}]]
if {$aspect < 1.3 || $aspect > 1.5} {
    puts [format "floorplan: WARNING aspect %.3f is outside 1.3 to 1.5, the gaps need review" $aspect]
}

# =============================================================================
# Outline and rows
# =============================================================================
set die_width  [expr {$core_width + 2 * $die_margin_x}]
set die_height [expr {$core_height + 2 * $die_margin_y}]
initialize_floorplan -site unithd \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $die_margin_x $die_margin_y [expr {$die_margin_x + $core_width}] [expr {$die_margin_y + $core_height}]]
source $platform/make_tracks.tcl

# =============================================================================
# Banks
# =============================================================================
proc to_die {box side} {
    global core_height die_margin_x die_margin_y
    lassign $box x0 y0 x1 y1
    if {$side eq "north"} {
        lassign [list [expr {$core_height - $y1}] [expr {$core_height - $y0}]] y0 y1
    }
    return [list [expr {$x0 + $die_margin_x}] [expr {$y0 + $die_margin_y}] [expr {$x1 + $die_margin_x}] [expr {$y1 + $die_margin_y}]]
}

# Pin stubs on the met3 tracks
# A bank's pin stubs that lie along met3 (its met4 pins once turned, its met3
# pins upright) sit 0.07 to 0.11 um off the met3 tracks where the bank's edge
# is on the plan's grid. A via on such a stub then stands too close to the
# wire on the next track. Each bank is moved by the residue, under one track
# pitch, so that the stubs' centre lines fall on the tracks.
proc align_to_tracks {inst} {
    global block
    set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer met3]] getGridY]
    set origin [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $origin}]
    set residues {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set box [$iterm getBBox]
        if {[$box dx] > [$box dy]} {
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
            dict incr residues [expr {($centre - $origin) % $pitch}]
        }
    }
    if {[dict size $residues] != 1} {
        error "[$inst getName]: stubs along met3 with residues $residues against the tracks, expected one"
    }
    set residue [lindex [dict keys $residues] 0]
    set shift [expr {$residue > $pitch / 2 ? $pitch - $residue : -$residue}]
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$y + $shift}]
    puts [format "floorplan: %s moved %.3f um onto the met3 tracks ([dict get $residues $residue] stubs)" \
        [$inst getName] [microns $shift]]
}

# Turned banks: port 0 stubs on a met4 track near their outer end
# Turned, a bank's met4 pins lie across the met4 tracks, and the router can
# reach each only by a via from a met3 wire on its centre line. The macro's
# met3 ring runs 0.62 to 0.76 um inside that edge, so the via's met3 pad
# keeps its 0.3 um spacing only within 0.16 um of the edge. In run route-04
# the one met4 track across each stub lay 0.80 um inside the edge, and the
# router left 380 spacing markers at the four turned banks. Each turned bank
# is moved in x, under one track pitch, so that a met4 track crosses the
# stubs of its port 0 edge 0.12 um inside that edge. The stubs of the far
# edge (port 1, tied or unread) are not aligned.
set stub_track_inset 0.12
proc align_stubs_to_met4 {inst} {
    global block stub_track_inset
    set grid [[$block findTrackGrid [[ord::get_db_tech] findLayer met4]] getGridX]
    set origin [lindex $grid 0]
    set pitch [expr {[lindex $grid 1] - $origin}]
    set bbox [$inst getBBox]
    set west 0
    set east 0
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[[$geometry getTechLayer] getName] ne "met4"} {
                    continue
                }
                set box [$iterm getBBox]
                if {[$box dx] <= [$box dy]} {
                    continue
                }
                if {[$box xMin] == [$bbox xMin]} {
                    incr west
                } elseif {[$box xMax] == [$bbox xMax]} {
                    incr east
                }
            }
        }
    }
    if {$west == 0 && $east == 0} {
        error "[$inst getName]: no met4 stubs across the met4 tracks at its west or east edge"
    }
    set inset [dbu $stub_track_inset]
    if {$east > $west} {
        set edge [$bbox xMax]
        set track_x [expr {$edge - $inset}]
        set side east
        set count $east
    } else {
        set edge [$bbox xMin]
        set track_x [expr {$edge + $inset}]
        set side west
        set count $west
    }
    set residue [expr {($track_x - $origin) % $pitch}]
    set shift [expr {$residue > $pitch / 2 ? $pitch - $residue : -$residue}]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $shift}] $y
    puts [format "floorplan: %s moved %.3f um in x, a met4 track %.2f um inside its %s edge (%d stubs)" \
        [$inst getName] [microns $shift] $stub_track_inset $side $count]
}

foreach side {south north} {
    set column 0
    foreach {bank orient} [dict get $bank_plan $side] {
        set south_bank [lindex [dict get $bank_plan south] [expr {2 * $column}]]
        lassign [to_die [dict get $bank_boxes $south_bank] $side] x0 y0
        set inst [dict get $banks $bank]
        $inst setOrient $orient
        $inst setLocation 0 0
        set bbox [$inst getBBox]
        $inst setLocation [expr {[dbu $x0] - [$bbox xMin]}] [expr {[dbu $y0] - [$bbox yMin]}]
        align_to_tracks $inst
        if {$orient in {R90 R270 MXR90 MYR90}} {
            align_stubs_to_met4 $inst
        }
        $inst setPlacementStatus FIRM
        lassign [$inst getLocation] lx ly
        puts [format "floorplan: %-7s %-6s at %8.2f %8.2f" $bank $orient [microns $lx] [microns $ly]]
        incr column
    }
}

# =============================================================================
# Keep-outs
# =============================================================================
foreach side {south north} {
    foreach keepout $keepouts {
        lassign [to_die [lrange $keepout 1 end] $side] x0 y0 x1 y1
        set blockage [odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
        if {[lindex $keepout 0] eq "soft"} {
            $blockage setSoft
        }
    }
}

# Rows are cut under every hard keep-out so that no tap or cell lands there.
# The centre gap keeps its rows for buffers.
proc cut_rows_under {block x0 y0 x1 y1} {
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
            continue
        }
        set site [$row getSite]
        set name [$row getName]
        set orient [$row getOrient]
        set step [$row getSpacing]
        set origin_x [$box xMin]
        set origin_y [$box yMin]
        set end_x [$box xMax]
        odb::dbRow_destroy $row
        set left_sites [expr {($x0 - $origin_x) / $step}]
        if {$left_sites > 0} {
            odb::dbRow_create $block ${name}_w $site $origin_x $origin_y $orient HORIZONTAL $left_sites $step
        }
        set right_x [expr {int(ceil(double($x1 - $origin_x) / $step)) * $step + $origin_x}]
        set right_sites [expr {($end_x - $right_x) / $step}]
        if {$right_sites > 0} {
            odb::dbRow_create $block ${name}_e $site $right_x $origin_y $orient HORIZONTAL $right_sites $step
        }
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        cut_rows_under $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# Rows shorter than a tap spacing would get no tap
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[microns [expr {[$box xMax] - [$box xMin]}]] < 14.0} {
        odb::dbRow_destroy $row
    }
}

# =============================================================================
# Pins
# =============================================================================
# West and east pins stay within the band, south pins in the gap mouths
set band_low  [expr {$die_margin_y + $row_top + 10.0}]
set band_high [expr {$die_margin_y + $core_height - $row_top - 10.0}]
set west_gap   [to_die [list [lindex [dict get $bank_boxes state] 2] 0 [lindex [dict get $bank_boxes cov2] 0] 0] south]
set east_gap   [to_die [list [lindex [dict get $bank_boxes cov3] 2] 0 [lindex [dict get $bank_boxes est1] 0] 0] south]
set centre_gap [to_die [list $centre_x0 0 $centre_x1 0] south]
proc mouth {gap} {
    lassign $gap x0 - x1
    return "[expr {$x0 + 10.0}]-[expr {$x1 - 10.0}]"
}

set_io_pin_constraint -region left:$band_low-$band_high \
    -pin_names {cor_valid cor_ready cor_config cor_channel* cor_data* side_valid side_channel* side_cn0* side_lock*}
set_io_pin_constraint -region right:$band_low-$band_high -pin_names {nav_valid nav_ready nav_data*}
set_io_pin_constraint -region bottom:[mouth $centre_gap] -pin_names {clk_core rst_core_n scan_en test_mode}
set_io_pin_constraint -region bottom:[mouth $west_gap] \
    -pin_names {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
set_io_pin_constraint -region bottom:[mouth $east_gap] -pin_names {clk_nav rst_nav_n scan_in[8] scan_out[8]}

# Core clock pin on the centre line of the centre gap, where the trunk starts;
# the location is the pin's centre, so it stands half its length inside the die
lassign $centre_gap gap_x0 - gap_x1
place_pin -pin_name clk_core -layer met2 -location [list [expr {($gap_x0 + $gap_x1) / 2}] 1.0] -pin_size {0.28 2.0}
place_pins -hor_layers met3 -ver_layers met2 -min_distance 1.36

# =============================================================================
# Taps and supplies
# =============================================================================
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

report_design_area
checkpoint floorplan
