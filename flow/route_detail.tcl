set ::clock_tree_built 1
source flow/setup.tcl
load_stage

# ROUTER RULES
source $::env(ROUTE_RULES)

# DETAILED ROUTE
# The clock nets are routed ahead of the signal nets.
source $::env(CLOCK_ROUTE)
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1 {*}$clock_route_args

# LEFTOVER VIOLATIONS
set cleanup_report $reports/route_drc.rpt
source flow/route_cleanup.tcl

# FILL
# Every gap in the rows gets a filler, so that wells and rails run through.
filler_placement $fill_cells
global_connect
check_placement

save_stage
