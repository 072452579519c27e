proc timer_pin {iterm} {
    return [get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
}

proc is_tree_buffer {inst} {
    return [expr {[string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]}]
}

proc is_clock_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

proc drive_strength {cell} {
    regexp {^(BUF|ICG)x(\d+)} $cell match kind strength
    return $strength
}

proc cell_size {cell} {
    return [lindex [split $cell _] 0]
}

# With clock_balance_same_size set, a cell changes only its threshold flavour, which keeps its
# outline and pins, so that routed wires stay where they are.
proc trial_cell {original choice} {
    if {!$::clock_balance_same_size} {
        return $choice
    }
    return "[cell_size $original]_ASAP7_75t_$choice"
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

proc arrival_range {pins} {
    set arrivals [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
    return [format "%.1f to %.1f ps" [lindex $arrivals 0] [lindex $arrivals end]]
}

proc latest_arrival {pins} {
    return [lindex [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]] end]
}

proc sinks_below {name} {
    if {![dict exists $::below $name]} {
        set pins [dict get $::direct_sinks $name]
        foreach child [dict get $::children $name] {
            lappend pins {*}[sinks_below $child]
        }
        dict set ::below $name $pins
    }
    return [dict get $::below $name]
}

# TREE OF THE CORE CLOCK
# A buffer's group is every register and SRAM clock pin below it, through buffers and clock gates,
# because a new cell moves all of them. Counting only the registers of its own leaves let a slowed
# buffer push the subtrees of its other children and the registers behind gates past the latest
# sink (runs/floorplan_south_main.rst).
set clock_block [ord::get_db_block]
set direct_sinks [dict create]
set children [dict create]
set driver_of [dict create]
set below [dict create]
foreach inst [$clock_block getInsts] {
    if {![is_tree_buffer $inst] && ![is_clock_gate $inst]} continue
    set name [$inst getName]
    set net NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set net [$iterm getNet]
        }
    }
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set pins {}
    set driven {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set sink [$iterm getInst]
        if {[is_tree_buffer $sink] || [is_clock_gate $sink]} {
            lappend driven [$sink getName]
            dict set driver_of [$sink getName] $name
        } else {
            lappend pins [timer_pin $iterm]
        }
    }
    dict set direct_sinks $name $pins
    dict set children $name $driven
}
set register_pins {}
set sink_pins {}
set leaf_buffers {}
set leaf_parents {}
set leaf_gates {}
foreach inst [$clock_block getInsts] {
    if {![is_tree_buffer $inst] || ![dict exists $direct_sinks [$inst getName]]} continue
    set name [$inst getName]
    set pins [sinks_below $name]
    if {![llength $pins] || "core_clk" ni [lmap clock [get_property [lindex $pins 0] clocks] {get_name $clock}]} continue

    # A leaf drives sinks of its own, directly or through a gate with no buffer after it.
    set own [dict get $direct_sinks $name]
    foreach child [dict get $children $name] {
        set gated [dict get $direct_sinks $child]
        if {[is_clock_gate [$clock_block findInst $child]] && [llength $gated]} {
            lappend own {*}$gated
            lappend leaf_gates $child
        }
    }
    if {![llength $own]} continue
    lappend leaf_buffers $name
    lappend sink_pins {*}$own

    set upper $name
    while {[dict exists $driver_of $upper]} {
        set upper [dict get $driver_of $upper]
        if {[is_tree_buffer [$clock_block findInst $upper]]} {
            lappend leaf_parents $upper
            break
        }
    }
}
set leaf_parents [lsort -unique $leaf_parents]
foreach pin $sink_pins {
    if {![string match fake* [get_property [get_property $pin instance] ref_name]]} {
        lappend register_pins $pin
    }
}

# The latest sink counts the SRAM clock pins, as the skew limit does.
set latest [latest_arrival $sink_pins]
puts [format "clock balance: %d leaf buffers under %d parents, %d gates with registers of their own, registers %s, sinks up to %.1f ps, mean %.1f ps" \
    [llength $leaf_buffers] [llength $leaf_parents] [llength $leaf_gates] [arrival_range $register_pins] $latest [mean_arrival $register_pins]]

proc has_chosen_ancestor {name chosen} {
    while {[dict exists $::driver_of $name]} {
        set name [dict get $::driver_of $name]
        if {[dict exists $chosen $name]} {
            return 1
        }
    }
    return 0
}

# An early group takes only cells that bring it at most clock_balance_window past the target and
# keep its latest sink before the tree's latest, and a late group only faster ones, so that
# insertion does not grow. An early group never takes a stronger cell, whose larger input would
# load the net above it and delay the late groups beside it. A buffer below another one that is
# moved in the same step waits for the next step, since both trials would move its sinks. Clock
# gates that drive registers themselves take other gate cells in a step of their own, after the
# leaves.
foreach round {1 2} {
    foreach kind {parents leaves gates} {
        set names [dict get [dict create parents $leaf_parents leaves $leaf_buffers gates $leaf_gates] $kind]
        set cells [expr {$kind eq "gates" ? $clock_balance_gate_cells : $clock_balance_cells}]
        set target [expr {max([mean_arrival $register_pins], $latest - $clock_balance_reach)}]
        set chosen {}
        set room {}
        foreach name $names {
            set pins [sinks_below $name]
            set offset [expr {[mean_arrival $pins] - $target}]
            if {abs($offset) > $clock_balance_window} {
                set original [[[$clock_block findInst $name] getMaster] getName]
                dict set chosen $name [list $original $offset [get_property [lindex $pins 0] arrival_max_rise] $original $offset]
                dict set room $name [expr {$latest - [latest_arrival $pins]}]
            }
        }
        set deferred {}
        dict for {name entry} $chosen {
            if {[has_chosen_ancestor $name $chosen]} {
                lappend deferred $name
            }
        }
        foreach name $deferred {
            dict unset chosen $name
        }
        set trials [expr {$clock_balance_same_size ? $clock_balance_flavours : $cells}]
        foreach choice $trials {
            dict for {name entry} $chosen {
                replace_cell $name [trial_cell [lindex $entry 0] $choice]
            }
            dict for {name entry} $chosen {
                lassign $entry original offset base best best_offset
                set cell [trial_cell $original $choice]
                set trial [expr {$offset + [get_property [lindex [sinks_below $name] 0] arrival_max_rise] - $base}]
                if {$offset < 0 && ($trial > $clock_balance_window || $trial - $offset > [dict get $room $name])} continue
                if {$offset > 0 && $trial > $offset} continue
                if {$offset < 0 && [drive_strength $cell] > [drive_strength $original]} continue
                if {abs($trial) < abs($best_offset)} {
                    dict set chosen $name [list $original $offset $base $cell $trial]
                }
            }
        }
        set changed 0
        dict for {name entry} $chosen {
            replace_cell $name [lindex $entry 3]
            if {[lindex $entry 3] ne [lindex $entry 0]} {
                incr changed
            }
        }
        puts [format "clock balance round %d, %s: target %.1f ps, %d of %d outside the window, %d below another, %d changed, registers %s, sinks up to %.1f ps, mean %.1f ps" \
            $round $kind $target [expr {[dict size $chosen] + [llength $deferred]}] [llength $names] [llength $deferred] $changed \
            [arrival_range $register_pins] [latest_arrival $sink_pins] [mean_arrival $register_pins]]
    }
}
