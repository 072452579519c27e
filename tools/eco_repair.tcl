# Repair of setup, hold and electrical limits on the routed database (laypnr's own command). It
# extracts, repairs and routes again in rounds, and keeps a round only if it gained. The hold margin
# covers sign-off's own extraction, which read a scan path 6.9 ps worse than the flow did.
repair_routed_timing -rounds 3 -setup_margin 5 -hold_margin 12 \
    -extract_args [list -ext_model_file $::env(TECH_DIR)/rcx_patterns.rules] \
    -route_args [list -output_drc $::reports/eco_route_drc.rpt]
