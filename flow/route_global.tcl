set stage_corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
load_stage

# LAYER ADJUSTMENTS
# Capacity kept back for the detailed router, by layer. M2 carries the cells' pin access and the
# rails' vias, so it keeps the most.
foreach {layer adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
global_route -congestion_iterations 100 -congestion_report_file $reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -format end -digits 1 > $reports/grt_${corner}_setup_before.rpt
    report_checks -path_delay min -corner $corner -format end -digits 1 > $reports/grt_${corner}_hold_before.rpt
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# INCREMENTAL ROUTES
# Repairs on the routed estimate change few nets, and the router routes only those again.
global_route -start_incremental

# CLOCK BALANCE
# The tree was balanced on estimated wires. On the global routes, each leaf buffer, and each buffer
# that drives leaves, whose sinks arrive on average more than clock_balance_window from the target
# takes the size and threshold flavour of the tree's buffers that brings them nearest. All buffers
# of a kind try one cell at a time, so that the timer updates once a trial. The target is
# clock_balance_reach before the latest sink, or the registers' mean if that is later, so that
# early leaves are slowed towards the late ones.
set clock_balance_same_size 0
source flow/clock_balance.tcl

# TIMING REPAIR
# Setup and hold are repaired in one call: a setup repair alone was taken back whole because it
# cost hold slack on the scan paths, which the global routes had already pushed under zero.
repair_design
repair_timing -hold_margin $route_hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/grt_incremental_congestion.rpt

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -format end -digits 1 > $reports/grt_${corner}_setup_end.rpt
    report_checks -path_delay min -corner $corner -format end -digits 1 > $reports/grt_${corner}_hold_end.rpt
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} > $reports/grt_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.rpt
report_design_area

save_stage
