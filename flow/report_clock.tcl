source flow/settings.tcl

# Each line "check NAME VALUE" is judged by scripts/check_flow.py, in ns.

# LIBRARIES
# One corner a session, as sign-off times them.
foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(TECH_DIR)/setRC.tcl

# A routed layout is read with its extracted wires, a placed one with estimates.
if {[info exists ::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# SINKS
# Every register and SRAM clock pin of the core clock, with its late arrival from the clock port.
set clock core_clk
set block [ord::get_db_block]

# The database escapes the brackets in names and the timer does not.
proc timer_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

# The timer lists an SRAM among the registers by its read clock alone, so its other clock pins are
# taken from the instance.
set clock_pins {}
foreach pin [all_registers -clock_pins] {
    set inst [get_property $pin instance]
    set master [get_property $inst ref_name]
    if {[string match ICG* $master]} continue
    if {$master in [list $ram_master $regfile_master]} {
        foreach inst_pin [get_pins -of_objects $inst] {
            if {[lindex [split [get_full_name $inst_pin] /] end] in {clk rclk wclk}} {
                lappend clock_pins $inst_pin
            }
        }
    } else {
        lappend clock_pins $pin
    }
}

set arrivals {}
set unclocked 0
foreach pin $clock_pins {
    set inst_name [get_full_name [get_property $pin instance]]
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
        puts "unclocked [get_full_name $pin]"
        incr unclocked
        continue
    }
    if {$clock ni [lmap clock_object $clocks {get_name $clock_object}]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        puts "no arrival at [get_full_name $pin]"
        incr unclocked
        continue
    }
    set pin_name [lindex [split [get_property $pin full_name] /] end]
    dict set arrivals $inst_name $pin_name $arrival
}

# A macro clock pin that lost its clock is not among the registers above.
set macro_pins 0
set macro_names {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    dict set macro_names [timer_name $inst] 1
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        incr macro_pins
        if {![dict exists $arrivals [timer_name $inst] [[$iterm getMTerm] getName]]} {
            puts "unclocked macro pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr unclocked
        }
    }
}

set register_arrivals {}
set macro_arrivals {}
dict for {inst_name pins} $arrivals {
    dict for {pin_name arrival} $pins {
        if {[dict exists $macro_names $inst_name]} {
            lappend macro_arrivals $arrival
        } else {
            lappend register_arrivals $arrival
        }
    }
}
set all_arrivals [concat $register_arrivals $macro_arrivals]
if {![llength $register_arrivals]} {
    error "no register clock pin of $clock has an arrival"
}

proc spread {values} {
    set sorted [lsort -real $values]
    return [list [lindex $sorted 0] [lindex $sorted end]]
}

lassign [spread $register_arrivals] register_min register_max
lassign [spread $all_arrivals] earliest latest
set mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
puts [format "clock %s at %s: %d register and %d of %d SRAM clock pins" $clock $::env(CLOCK_CORNER) \
    [llength $register_arrivals] [llength $macro_arrivals] $macro_pins]
puts [format "registers %.1f to %.1f ps, mean %.1f ps" $register_min $register_max $mean]
if {[llength $macro_arrivals]} {
    lassign [spread $macro_arrivals] macro_min macro_max
    puts [format "SRAMs %.1f to %.1f ps" $macro_min $macro_max]
}

# PORT REGISTERS
# Registers that a path from a port reaches through logic, or that reach an output. The scan
# enable, test mode and reset are held by case analysis or exceptions in sign-off's modes, so they
# start no port path here, and the APB ports count from the APB clock.
set skipped {core_clk core_rst_n test_mode scan_en scan_in* apb_*}
proc is_skipped {name} {
    foreach pattern $::skipped {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set input_registers {}
set output_registers {}
set visited {}
set forward {}
set backward {}
foreach bterm [$block getBTerms] {
    if {[is_skipped [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    if {[$bterm getIoType] eq "INPUT"} {
        lappend forward [$bterm getNet]
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
        lappend backward [$bterm getNet]
    }
}

while {[llength $forward]} {
    set net [lindex $forward end]
    set forward [lrange $forward 0 end-1]
    if {[dict exists $visited f[$net getId]]} continue
    dict set visited f[$net getId] 1
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[dict exists $arrivals [timer_name $inst]]} {
            dict set input_registers [timer_name $inst] 1
        } elseif {![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend forward [$output getNet]
                }
            }
        }
    }
}

while {[llength $backward]} {
    set net [lindex $backward end]
    set backward [lrange $backward 0 end-1]
    if {[dict exists $visited b[$net getId]]} continue
    dict set visited b[$net getId] 1
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        set inst [$iterm getInst]
        if {[dict exists $arrivals [timer_name $inst]]} {
            dict set output_registers [timer_name $inst] 1
        } elseif {![[$inst getMaster] isBlock]} {
            foreach input [$inst getITerms] {
                if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
                    lappend backward [$input getNet]
                }
            }
        }
    }
}

set port_registers [dict merge $input_registers $output_registers]
puts "port registers: [dict size $input_registers] after inputs, [dict size $output_registers] before outputs"

set port_spread 0.0
set worst_port_register ""
foreach inst_name [dict keys $port_registers] {
    dict for {pin_name arrival} [dict get $arrivals $inst_name] {
        if {abs($arrival - $mean) > $port_spread} {
            set port_spread [expr {abs($arrival - $mean)}]
            set worst_port_register $inst_name/$pin_name
        }
    }
}
puts [format "port registers: %d, farthest from the mean %s at %.1f ps" [dict size $port_registers] \
    $worst_port_register $port_spread]
if {![dict size $port_registers]} {
    error "no register on a port path"
}

# FIGURES
puts "check unclocked_sinks $unclocked"
puts [format "check insertion_ns %.4f" [expr {$latest / 1000.0}]]
puts [format "check skew_ns %.4f" [expr {($latest - $earliest) / 1000.0}]]
puts [format "check port_spread_ns %.4f" [expr {$port_spread / 1000.0}]]
