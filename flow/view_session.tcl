# load_corner sdc spef: the final database at the session's one corner, with its clocks propagated
# and its extracted parasitics.
proc load_corner {sdc spef} {
    foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
    read_db $::env(STAGE_IN)
    set ::clock_tree_built 1
    read_sdc $sdc
    source $::env(TECH_DIR)/setRC.tcl
    read_spef $spef
}

# write_resolved_sdc path note: writes the session's constraints again with the arrival of each
# reference register added into the port delays, so that the file needs neither sign-off's SDC
# procedures nor this layout. The timer takes the launching side late and the capturing side early: an input's -max
# delay adds the register's late arrival and its -min delay the early one, an output's -max delay
# subtracts the early arrival and its -min delay the late one. The common-path credit between the
# reference register and a port's own register is lost, so the resolved file is pessimistic by it.
# Under set_max_delay or set_min_delay -ignore_clock_latency the timer drops an output delay's
# reference arrival as capture latency, but it cannot drop it from a number. Such a bound is
# therefore written again for the resolved outputs that it reaches, less that arrival.
proc write_resolved_sdc {path note} {
    write_sdc $path.raw
    set handle [open $path.raw]
    set lines [split [read $handle] \n]
    close $handle
    file delete $path.raw

    set resolved [list "# $note"]
    set references {}
    set shifts {}
    set bounds {}
    set statement ""
    foreach line $lines {
        if {[string match "# generated-by*" $line] || [string match "# libraries:*" $line]} continue
        if {![regexp {^set_(input|output)_delay (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} $line \
                  -> kind value middle reference rest]} {
            lappend resolved $line
            append statement " " [string trim [string trimright $line \\]]
            if {[string index $line end] eq "\\"} continue
            set statement [string trim $statement]
            if {[string match "set_m??_delay -ignore_clock_latency *" $statement]} {
                lappend bounds [list [llength $resolved] $statement]
            }
            set statement ""
            continue
        }
        regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $middle -> clock

        # A delay for both sides becomes one line a side, since the two take different arrivals.
        if {[string match "* -max*" " $middle"]} {
            set sides max
        } elseif {[string match "* -min*" " $middle"]} {
            set sides min
        } else {
            set sides {max min}
        }
        foreach side $sides {
            set late [expr {($side eq "max") == ($kind eq "input")}]
            set arrival [get_property [get_pins $reference] arrival_[expr {$late ? "max" : "min"}]_rise]
            set sign [expr {$kind eq "input" ? 1 : -1}]
            set words $middle
            if {[llength $sides] == 2} {
                set words "$middle -$side"
            }
            lappend resolved "set_${kind}_delay [format %.4f [expr {$value + $sign * $arrival}]] $words $rest"
            if {$kind eq "output"} {
                regexp {\[get_ports \{([^\}]*)\}\]} $rest -> port
                dict set shifts $side $port [list $clock [expr {-$arrival}]]
            }
        }
        dict set references $reference $clock
    }
    foreach bound [lreverse $bounds] {
        lassign $bound index statement
        set resolved [linsert $resolved $index {*}[latency_free_bounds $statement $shifts]]
    }
    dict for {reference clock} $references {
        set pin [get_pins $reference]
        set resolved [linsert $resolved 1 [format "# Reference register %s of %s: early %.1f ps, late %.1f ps." \
            $reference $clock [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]]
    }
    set handle [open $path.tmp w]
    puts $handle [join $resolved \n]
    close $handle
    file rename -force $path.tmp $path
    return [dict keys $references]
}

# latency_free_bounds statement shifts: the bound of one set_max_delay or set_min_delay
# -ignore_clock_latency again, to each resolved output that it reaches, less the shift that the
# output's delay took on that side. Naming the ports in -to gives the new lines priority over the
# original on those paths, which a bound that already names them in its -to would not have.
proc latency_free_bounds {statement shifts} {
    if {![regexp {^set_(max|min)_delay -ignore_clock_latency (.*) (\S+)$} $statement -> side paths value]} {
        error "latency_free_bounds: cannot read $statement"
    }
    if {[regexp {(^| )-(rise_|fall_)to } $paths]} {
        error "latency_free_bounds: no rule for a bound to one edge: $statement"
    }
    if {![dict exists $shifts $side]} {
        return {}
    }
    set targets ""
    regexp {^(.*?)(?: -to (.*))?$} $paths -> starts targets

    # Resolved outputs under the bound's -to
    foreach {match names} [regexp -all -inline {get_ports \{([^\}]*)\}} $targets] {
        foreach port [get_ports $names] {
            if {[dict exists $shifts $side [get_full_name $port]]} {
                error "latency_free_bounds: no rule for a bound to a resolved output: $statement"
            }
        }
    }
    set target_clocks {}
    foreach {match names} [regexp -all -inline {get_clocks \{([^\}]*)\}} $targets] {
        lappend target_clocks {*}$names
    }
    set candidates {}
    dict for {port shift} [dict get $shifts $side] {
        if {$targets eq "" || [lindex $shift 0] in $target_clocks} {
            lappend candidates [get_ports $port]
        }
    }
    if {![llength $candidates]} {
        return {}
    }

    # Outputs that the bound reaches
    set ends [eval "find_timing_paths $starts -to \$candidates -path_delay $side \
        -group_path_count [expr {2 * [llength $candidates]}] -endpoint_path_count 1 -unique_paths_to_endpoint"]
    set groups {}
    foreach end $ends {
        if {![$end is_path_delay]} continue
        set port [get_full_name [[$end vertex] pin]]
        set bound [format %.4f [expr {$value + [lindex [dict get $shifts $side $port] 1]}]]
        dict lappend groups $bound $port
    }
    set lines {}
    dict for {bound ports} $groups {
        lappend lines "set_${side}_delay -ignore_clock_latency $starts -to \[get_ports {[lsort -unique $ports]}\] $bound"
    }
    return $lines
}

proc mean_arrivals {corner} {
    set means {}
    foreach clock {core_clk apb_clk} {
        lappend means "$clock [format %.1f [mean_clock_arrival $clock]] ps"
    }
    return "Port delays count from the clock's edge at the block's clock pin and hold the arrival at the reference register below. Mean register arrival at the $corner corner: [join $means {, }]."
}

# One line a port: name, direction, worst setup and hold slack.
proc port_slack_lines {} {
    set lines {}
    foreach port [get_ports *] {
        lappend lines "port [get_full_name $port] [get_property $port direction] [get_property $port slack_max] [get_property $port slack_min]"
    }
    return $lines
}

proc write_port_slacks {path} {
    set handle [open $path.tmp w]
    puts $handle [join [port_slack_lines] \n]
    close $handle
    file rename -force $path.tmp $path
}
