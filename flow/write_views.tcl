source flow/settings.tcl

# One corner a session, so that each view carries only its own corner's delays.
foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc constraints/reloc_view.sdc
source $::env(TECH_DIR)/setRC.tcl
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name $::env(DESIGN)_$::env(VIEW_CORNER) $::env(VIEW_OUT).tmp
file rename -force $::env(VIEW_OUT).tmp $::env(VIEW_OUT)
