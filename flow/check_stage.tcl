# A routed stage is timed at both corners on extracted wires, a placed one at the slow corner on
# estimates.
set routed [info exists ::env(CHECK_ROUTED)]
if {$routed} {
    set stage_corners {slow fast}
    set ::clock_tree_built 1
}
source flow/setup.tcl
load_stage

# Each line "check NAME VALUE" is judged by scripts/check_flow.py against signoff/pending.

# CONSTRAINTS
set setup_report $reports/check_setup.rpt
check_setup -verbose -unconstrained_endpoints > $setup_report
# An input port that drives nothing is listed too; it has no path to constrain, and sign-off's
# structure check holds it to its written reason.
set unconstrained 0
set unread 0
set handle [open $setup_report]
foreach line [split [read $handle] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name]} continue
    set port [get_ports -quiet $name]
    if {[llength $port] && [get_property $port direction] eq "input"} {
        set net [get_nets -quiet -of_objects $port]
        if {![llength $net] || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            incr unread
            continue
        }
    }
    puts "unconstrained endpoint $name"
    incr unconstrained
}
close $handle
puts "unread inputs: $unread"
puts "check unconstrained_endpoints $unconstrained"

# MACROS
set block [ord::get_db_block]
set illegal 0
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" || !$inside || [$inst getOrient] ni {R0 MY MX R180}} {
        puts "illegal macro [$inst getName] [$inst getPlacementStatus] [$inst getOrient]"
        incr illegal
    }
}
puts "check illegal_macros $illegal"

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
puts "check unconnected_supply_pins $unconnected"

# NAMES
# A netlist may not give an instance and a net one name, and some readers refuse it.
set name_clashes 0
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        if {$name_clashes < 20} {
            puts "instance and net named [$inst getName]"
        }
        incr name_clashes
    }
}
puts "check name_clashes $name_clashes"

# PLACEMENT
set placement_errors [expr {[catch {check_placement} message] ? 1 : 0}]
puts "check placement_errors $placement_errors"

if {$routed} {
    # ROUTING
    # A signal net with two or more pins and no wire is unrouted.
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            if {$unrouted < 20} {
                puts "unrouted net [$net getName]"
            }
            incr unrouted
        }
    }
    puts "check unrouted_nets $unrouted"

    # The router's checker, run afresh on the final wires.
    drt::check_drc -output_file $reports/check_route_drc.rpt
    set violations 0
    set handle [open $reports/check_route_drc.rpt]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*violation type:} $line]} {
            incr violations
        }
    }
    close $handle
    puts "check router_violations $violations"

    # TIMING
    extract_parasitics -ext_model_file $::env(TECH_DIR)/rcx_patterns.rules
    write_spef $::env(STAGE_OUT).spef
    read_spef $::env(STAGE_OUT).spef
} else {
    # TIMING
    estimate_parasitics -placement
}
puts "check setup_slack_ns [format %.4f [expr {[sta::worst_slack_cmd max] / 1e-9}]]"
puts "check hold_slack_ns [format %.4f [expr {[sta::worst_slack_cmd min] / 1e-9}]]"
