set stage_corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
load_stage

proc extract_and_read {name} {
    extract_parasitics -ext_model_file $::env(TECH_DIR)/rcx_patterns.rules
    write_spef $name.spef
    read_spef $name.spef
}

proc report_stage {tag} {
    foreach corner {slow fast} {
        report_checks -path_delay max -corner $corner -format end -digits 1 > $::reports/eco_${corner}_setup_$tag.rpt
        report_checks -path_delay min -corner $corner -format end -digits 1 > $::reports/eco_${corner}_hold_$tag.rpt
    }
    puts "eco $tag: setup [format %.1f [expr {[sta::worst_slack_cmd max] / 1e-12}]] ps, hold [format %.1f [expr {[sta::worst_slack_cmd min] / 1e-12}]] ps"
}

# EXTRACTED TIMING OF THE ROUTED DESIGN
extract_and_read $::env(STAGE_OUT)_before
report_stage before
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical_before.rpt

# CLOCK BALANCE
# The balance on the global routes read some long clock nets up to 38 ps off their extracted
# delay (runs/floorplan_south_main.rst), so the tree is balanced once more on the extracted wires.
# Each cell may change its threshold flavour alone, which leaves its outline, its pins and every
# wire as they are.
set clock_balance_same_size 1
source flow/clock_balance.tcl

# The port budgets count from the registers' mean arrival, which the balance moves, so the
# constraints are read again before the repair.
read_sdc $::env(FLOW_SDC)
report_stage balanced

# REPAIR ON THE ROUTED DATABASE
# Fillers come out for the repair, which sizes and inserts cells and routes the changed nets again.
remove_fillers
source $::env(ECO_REPAIR)
filler_placement $fill_cells
global_connect
check_placement

# LEFTOVER VIOLATIONS
source $::env(CLOCK_ROUTE)
set cleanup_report $reports/eco_route_drc.rpt
source flow/route_cleanup.tcl

# RESULT
extract_and_read $::env(STAGE_OUT)
report_stage end
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical_end.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} > $reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/eco_hold.rpt
report_design_area

save_stage
