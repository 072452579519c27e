source flow/settings.tcl

# LIBRARIES
# Hold is repaired at the fast corner and setup at the slow one in this session, so both corners
# are loaded here, while the placement stages load the slow one alone. The SRAMs have a single
# typical view, which serves both.
define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner fast $lib
}
set_dont_use $::env(DONT_USE)

read_db $::env(STAGE_IN)
read_sdc $::env(FLOW_SDC)
source $::env(TECH_DIR)/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_routing_layers -clock $min_clock_layer-$max_routing_layer
set reports $::env(REPORTS)
file mkdir $reports

# CLOCK WIRES
# Register nets are estimated on the layers that they mostly take. The nets above them are priced
# by their own routing layers, M5 to M7.
set_wire_rc -clock -layers $clock_leaf_layers

# TRUNK
# A chain of large buffers carries the clock from the west pin to the core centre, spaced evenly
# on the straight line between them.
set block [ord::get_db_block]
set clock_port [$block findBTerm core_clk]
set clock_net [$clock_port getNet]
set port_box [$clock_port getBBox]
set core [$block getCoreArea]
set trunk_start_x [expr {[$core xMin] + 2000}]
set trunk_start_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set trunk_end_x [expr {([$core xMin] + [$core xMax]) / 2}]
set trunk_end_y [expr {([$core yMin] + [$core yMax]) / 2}]

set trunk_master [[ord::get_db] findMaster $clock_trunk_cell]
set trunk_sinks [$clock_net getITerms]
set trunk_nets [list $clock_net]
set trunk_cells {}
set feed $clock_net
for {set stage 0} {$stage < $clock_trunk_stages} {incr stage} {
    set share [expr {$clock_trunk_stages > 1 ? double($stage) / ($clock_trunk_stages - 1) : 1.0}]
    set x [expr {round($trunk_start_x + $share * ($trunk_end_x - $trunk_start_x))}]
    set y [expr {round($trunk_start_y + $share * ($trunk_end_y - $trunk_start_y))}]
    set cell [odb::dbInst_create $block $trunk_master clock_trunk_buffer_$stage]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set out [odb::dbNet_create $block clock_trunk_net_$stage]
    $out setSigType CLOCK
    [$cell findITerm A] connect $feed
    [$cell findITerm Y] connect $out
    lappend trunk_cells $cell
    lappend trunk_nets $out
    set feed $out
}
foreach iterm $trunk_sinks {
    $iterm disconnect
    $iterm connect $feed
}
detailed_placement
foreach cell $trunk_cells {
    $cell setPlacementStatus FIRM
}
puts "clock trunk: $clock_trunk_stages x $clock_trunk_cell, from [format %.1f [expr {$trunk_start_x / 1000.0}]] [format %.1f [expr {$trunk_start_y / 1000.0}]] to [format %.1f [expr {$trunk_end_x / 1000.0}]] [format %.1f [expr {$trunk_end_y / 1000.0}]] um"

create_ndr -name clock_trunk -width $clock_trunk_width -spacing $clock_trunk_spacing
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# TREE
# The SRAM clock pins stay on core_clk. This tree builder balances them with the registers as
# ordinary sinks, within the registers' own spread at both corners. Taken off before the tree and
# hung on it afterwards, each behind a buffer of its own, they came up to 53 ps after the
# registers' mean arrival at the slow corner, against 12 ps here.
# The trunk's buffers and its input net are kept out of the builder's reach, which then starts
# the tree at the trunk's last net. That net must stay open to the builder, or no tree is built
# below it.
set_dont_touch [[lindex $trunk_nets 0] getName]
set_dont_touch [lmap cell $trunk_cells {$cell getName}]
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size -apply_ndr half

# PORT BUDGETS
# The flow SDC is read again with the tree in place, so that the port delays count from the
# registers' mean arrival and the clocks are propagated.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -format end -digits 1 > $reports/cts_${corner}_setup_before.rpt
    report_checks -path_delay min -corner $corner -format end -digits 1 > $reports/cts_${corner}_hold_before.rpt
}

# TIMING REPAIR
# Hold is repaired 10 ps past zero, to keep some for the routed wires.
source $::env(SETUP_REPAIR)
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -format end -digits 1 > $reports/cts_${corner}_setup_end.rpt
    report_checks -path_delay min -corner $corner -format end -digits 1 > $reports/cts_${corner}_hold_end.rpt
    report_clock_latency -clock core_clk -corner $corner > $reports/cts_${corner}_latency.rpt
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/cts_hold.rpt
report_design_area > $reports/cts_area.rpt

write_db $::env(STAGE_OUT).odb.tmp
write_def $::env(STAGE_OUT).def
file rename -force $::env(STAGE_OUT).odb.tmp $::env(STAGE_OUT).odb
