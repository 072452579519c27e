source flow/setup.tcl
read_physical
read_verilog $::env(STAGE_IN)
link_design $block_name
read_timing

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# RESET BYPASS
# The test-mode bypass of each reset synchronizer is three kit cells whose shape keeps the raw pin
# out of function mode, so repair must leave them as they are.
set bypass_cells 0
foreach inst [$block getInsts] {
    if {[regexp $reset_bypass_regexp [$inst getName]]} {
        $inst setDoNotTouch 1
        incr bypass_cells
    }
}
if {$bypass_cells != 6} {
    error "floorplan: found $bypass_cells reset bypass cells, expected 6"
}

# OUTLINE
# The die is fixed in the settings. The core is the die less its margin, in whole rows and sites.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set m $core_margin
set core_rows [expr {int(floor(($die_height - 2.0 * $m) / $row_height + 1e-6))}]
set core_height [expr {$core_rows * $row_height}]
set core_sites [expr {int(floor(($die_width - 2.0 * $m) / $site_width + 1e-6))}]
set core_width [expr {$core_sites * $site_width}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%d rows), die %.2f x %.2f um, utilization %.3f" \
          $cell_area $macro_area $core_width $core_height $core_rows $die_width $die_height \
          [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
source $::env(TECH_DIR)/openRoad/make_tracks.tcl
set_layers

set core_lx $m
set core_ly $m
set core_ux [expr {$m + $core_width}]
set core_uy [expr {$m + $core_height}]

# DIRECTORY MACROS
# Banks 0 to 3 form the west group and 4 to 7 the east group, each flush with its west or east core
# edge and with the south core edge, so that the floor above them forms one north band for the host
# ports, decoders and crossbars. A group has two rows of two banks, and the two macros of a bank
# face each other across a shared pin channel (way 0 mirrored, way 1 upright). The north row is
# flipped in y as well. The channels of the south row are closed at the core edge, and their wires
# leave north up the channel and over the north row on M5 and M7.
proc snap {value grid origin} {
    expr {$origin + round(($value - $origin) / $grid) * $grid}
}

proc macros_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

set rams [macros_of $block $ram_master]
if {[llength $rams] != 16} {
    error "floorplan: expected 16 $ram_master instances, found [llength $rams]"
}
set ram_master_db [[lindex $rams 0] getMaster]
set ram_width [expr {double([$ram_master_db getWidth]) / $dbu}]
set ram_height [expr {double([$ram_master_db getHeight]) / $dbu}]
set group_width [expr {4 * $ram_width + 2 * $pair_channel + $pair_gap}]
set group_height [expr {2 * $ram_height + $row_channel}]
set group_bottom $core_ly
set north_band [expr {$core_uy - $group_bottom - $group_height}]
set spine [expr {$core_width - 2 * $group_width}]
puts [format "floorplan: directory groups %.2f x %.2f um, spine %.2f um, north band %.2f um" \
          $group_width $group_height $spine $north_band]
if {$spine < 0 || $north_band < $north_band_min} {
    error "floorplan: the directory groups do not fit the core"
}

set placed {}
foreach inst $rams {
    set name [$inst getName]
    set plain [string map {\\ {}} $name]
    if {![regexp $ram_bank_regexp $plain -> bank] || ![regexp $ram_way_regexp $plain -> way]} {
        error "floorplan: $name names no directory bank and way"
    }
    if {[dict exists $placed $bank,$way]} {
        error "floorplan: bank $bank way $way appears twice"
    }
    dict set placed $bank,$way $name
    set local [expr {$bank % 4}]
    set north [expr {$local < 2}]
    set column [expr {$local % 2}]
    if {$bank < 4} {
        set group_x $core_lx
    } else {
        set group_x [expr {$core_ux - $group_width}]
    }
    set x [expr {$group_x + $column * (2 * $ram_width + $pair_channel + $pair_gap)}]
    if {$way == 1} {
        set x [expr {$x + $ram_width + $pair_channel}]
    }
    set y [expr {$group_bottom + ($north ? $ram_height + $row_channel : 0)}]
    set orient [lindex {{MY R0} {R180 MX}} $north $way]
    place_macro -macro_name $name -orientation $orient \
        -location [list [snap $x $site_width $core_lx] [snap $y $row_height $core_ly]]
}

# STAGING MACROS
# The four staging macros stand in the spine between the directory groups, above the band of the
# media ports' logic along the south edge, since the copy engine reads one media port and writes
# the other. They form two pairs, one at each side of the spine, so that the media links pass up
# its centre. All four are placed alike, pins on one edge, so that the pins of each macro face the
# back of its neighbour, open floor, or the back of a directory macro, always across regfile_gap.
# Each macro has 212 pins of 24 nm at a 0.144 um pitch on one edge, most of them within the
# wide-metal spacing of an M4 supply stripe of the macro that ends 24 nm from the pin column. A via
# landed on such a pin breaks that spacing (runs/routing.rst), so the macro is moved until the
# nearest M5 track runs just outside its pins and none crosses them.
set regfiles [macros_of $block $regfile_master]
if {[llength $regfiles] != 4} {
    error "floorplan: expected 4 $regfile_master instances, found [llength $regfiles]"
}
set regfile_master_db [[lindex $regfiles 0] getMaster]
set regfile_width [expr {double([$regfile_master_db getWidth]) / $dbu}]
set regfile_height [expr {double([$regfile_master_db getHeight]) / $dbu}]
set spine_lx [expr {$core_lx + $group_width}]
set spine_ux [expr {$core_ux - $group_width}]
set pins_west [expr {$regfile_orient in {R0 MX}}]
if {$pins_west} {
    set pair_x [list [expr {$spine_lx + $regfile_gap}] [expr {$spine_ux - 2 * $macro_halo - 2 * $regfile_width - $regfile_gap}]]
} else {
    set pair_x [list [expr {$spine_lx + 2 * $macro_halo}] [expr {$spine_ux - 2 * $regfile_width - 2 * $regfile_gap}]]
}
if {[lindex $pair_x 1] - [lindex $pair_x 0] < 2 * ($regfile_width + $regfile_gap)} {
    error "floorplan: the staging pairs do not fit the spine"
}
set regfile_y [snap [expr {$core_ly + $media_band}] $row_height $core_ly]
if {$regfile_y + $regfile_height + $macro_halo > $group_bottom + $group_height} {
    error "floorplan: the staging macros reach above the directory groups"
}
set m5_grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M5]]
set m5_track_offset [expr {double([lindex [$m5_grid getGridPatternX 0] 0]) / $dbu}]
set m5_track_pitch [expr {double([lindex [$m5_grid getGridPatternX 0] 2]) / $dbu}]
lassign [[[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M3]] getGridPatternX 0] m3_origin m3_count m3_step
set m3_clearance [expr {round($regfile_m3_clearance * $dbu)}]
foreach inst $regfiles {
    set name [$inst getName]
    if {![regexp $regfile_slice_regexp [string map {\\ {}} $name] -> slice]} {
        error "floorplan: $name names no staging slice"
    }
    set x [expr {[lindex $pair_x [expr {$slice / 2}]] + ($slice % 2) * ($regfile_width + $regfile_gap)}]
    set x [snap $x $site_width $core_lx]

    # PIN ACCESS TRACK
    set pin_outer [expr {$pins_west ? $x : $x + $regfile_width}]
    set wanted [expr {$pin_outer + ($pins_west ? -1 : 1) * $regfile_access_offset}]
    set track [expr {$m5_track_offset + round(($wanted - $m5_track_offset) / $m5_track_pitch) * $m5_track_pitch}]
    set x [expr {round(($x + $track - $wanted) * $dbu) / double($dbu)}]

    # The only staging macros left with M4 spacing faults at their pins were those with an M3 track
    # 9 nm inside the pin column, against six clean placements with it 21 or 33 nm inside
    # (runs/floorplan_south.rst). The macro therefore steps on by M5 tracks until the nearest M3
    # track inside the column lies regfile_m3_clearance or more from its outer edge.
    for {set step 0} {$step < 3} {incr step} {
        set edge [expr {round(($pins_west ? $x : $x + $regfile_width) * $dbu)}]
        set inside [expr {$pins_west ? ($m3_origin - $edge) % $m3_step : ($edge - $m3_origin) % $m3_step}]
        if {$inside >= $m3_clearance} {
            break
        }
        set x [expr {$x + ($pins_west ? -1 : 1) * $m5_track_pitch}]
    }
    place_macro -macro_name $name -orientation $regfile_orient -location [list $x $regfile_y]
}
puts [format "floorplan: staging macros at x %.2f and %.2f um in pairs, y %.2f um, spine %.2f to %.2f um" \
          [lindex $pair_x 0] [lindex $pair_x 1] $regfile_y $spine_lx $spine_ux]

# KEEP-OUTS
# A hard placement blockage covers each macro and its halo, so the placer leaves the pin edges free.
foreach inst [concat $rams $regfiles] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $halo, round($core_lx * $dbu))}] [expr {max([$box yMin] - $halo, round($core_ly * $dbu))}] \
        [expr {min([$box xMax] + $halo, round($core_ux * $dbu))}] [expr {min([$box yMax] + $halo, round($core_uy * $dbu))}]
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/pins.tcl

# REPORT
set report [open $reports/floorplan.txt w]
puts $report [format "cell_area_um2 %.3f" $cell_area]
puts $report [format "macro_area_um2 %.3f" $macro_area]
puts $report [format "core_um %.3f %.3f %.3f %.3f" $core_lx $core_ly $core_ux $core_uy]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "utilization %.4f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
foreach inst [concat $rams $regfiles] {
    set box [$inst getBBox]
    puts $report [format "macro %s %s %.3f %.3f" [$inst getName] [$inst getOrient] \
                      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
close $report

save_stage
