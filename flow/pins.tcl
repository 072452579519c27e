# PINS
# Host ports take the north edge in host order with h0 at the west end, each host under its own
# pins. The media ports share the centre of the south edge. APB, clocks, resets and test ports take
# the west edge.
set host_pins {{} {} {} {}}
set media_pins {{} {}}
set west_pins {}
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {[regexp {^h([0-3])_} $name -> host]} {
        lset host_pins $host [concat [lindex $host_pins $host] [list $name]]
    } elseif {[regexp {^m([01])_} $name -> port]} {
        lset media_pins $port [concat [lindex $media_pins $port] [list $name]]
    } elseif {[regexp {^(apb_|scan_|test_mode$|core_clk$|apb_clk$|core_rst_n$|apb_rst_n$)} $name]} {
        lappend west_pins $name
    } else {
        error "floorplan: port $name belongs to no edge"
    }
}

set die [$block getDieArea]
set die_width [expr {double([$die dx]) / [$block getDbUnitsPerMicron]}]
set edge_start $pin_corner_avoid
set host_span [expr {($die_width - 2 * $pin_corner_avoid) / 4.0}]
for {set host 0} {$host < 4} {incr host} {
    set from [expr {$edge_start + $host * $host_span}]
    set_io_pin_constraint -pin_names [lindex $host_pins $host] \
        -region top:[format %.3f $from]-[format %.3f [expr {$from + $host_span}]]
}
set media_from [expr {$die_width / 2.0 - $media_span / 2.0}]
set_io_pin_constraint -pin_names [lindex $media_pins 0] \
    -region bottom:[format %.3f $media_from]-[format %.3f [expr {$die_width / 2.0}]]
set_io_pin_constraint -pin_names [lindex $media_pins 1] \
    -region bottom:[format %.3f [expr {$die_width / 2.0}]]-[format %.3f [expr {$media_from + $media_span}]]
set_io_pin_constraint -pin_names $west_pins -region left:*

place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -corner_avoidance $pin_corner_avoid

# HOST PIN SPREAD
# place_pins packs pins two tracks apart next to their logic. Where the logic of two neighbouring
# hosts meets at the end of their spans, the pins of both pack back to back and their port buffers
# are pushed tens of microns along the edge, which crowds the rows under the pins. Each host's pins
# on each layer are therefore spread evenly over its span, in the order that place_pins chose.
set dbu [$block getDbUnitsPerMicron]
for {set host 0} {$host < 4} {incr host} {
    set from [expr {$edge_start + $host * $host_span}]
    set layer_pins [dict create]
    foreach name [lindex $host_pins $host] {
        foreach bpin [[$block findBTerm $name] getBPins] {
            foreach box [$bpin getBoxes] {
                dict lappend layer_pins [[$box getTechLayer] getName] \
                    [list [expr {([$box xMin] + [$box xMax]) / 2}] $name [$box getDX] [$box getDY] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
    }
    dict for {layer pins} $layer_pins {
        lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridPatternX 0] origin count step
        set first [expr {int(ceil(($from * $dbu - $origin) / double($step)))}]
        set last [expr {int(floor((($from + $host_span) * $dbu - $origin) / double($step)))}]
        set pitch [expr {double($last - $first) / [llength $pins]}]
        if {$pitch < 2.0} {
            error "floorplan: h$host has [llength $pins] pins on $layer, more than its span holds at two tracks"
        }
        set index 0
        foreach pin [lsort -integer -index 0 $pins] {
            lassign $pin x name width height y
            set track [expr {$first + int(floor(($index + 0.5) * $pitch))}]
            place_pin -pin_name $name -layer $layer -placed_status \
                -location [list [expr {double($origin + $track * $step) / $dbu}] [expr {double($y) / $dbu}]] \
                -pin_size [list [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
            incr index
        }
    }
}
