source flow/settings.tcl

# LIBRARIES
# Placement stages load the slow corner alone. Stages that repair hold set stage_corners to both
# corners before sourcing this file. The SRAMs have a single typical view, which serves both.
if {[info exists stage_corners]} {
    define_corners {*}$stage_corners
    foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
        read_liberty -corner fast $lib
    }
} else {
    foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
}

# The same cells as in synthesis stay out of repair and resizing.
set_dont_use $::env(DONT_USE)

proc read_physical {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
}

proc read_timing {} {
    read_sdc $::env(FLOW_SDC)
    source $::env(TECH_DIR)/setRC.tcl
}

proc set_layers {} {
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
    set_routing_layers -clock $::min_clock_layer-$::max_routing_layer
}

proc load_stage {} {
    read_db $::env(STAGE_IN)
    read_timing
    set_layers
}

proc save_stage {} {
    write_db $::env(STAGE_OUT).odb.tmp
    write_def $::env(STAGE_OUT).def
    file rename -force $::env(STAGE_OUT).odb.tmp $::env(STAGE_OUT).odb
}

set block_name $::env(DESIGN)
set reports $::env(REPORTS)
file mkdir $reports
