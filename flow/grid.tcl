source flow/setup.tcl
load_stage

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Each strap's centre lies on a track of its layer, and VSS is half a pitch from VDD, so both
# offsets and the half pitch are whole numbers of tracks.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $grid_m1_width -pitch $grid_rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $grid_m2_width -pitch $grid_rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $grid_m5_width -pitch $grid_m5_pitch -offset $grid_m5_offset \
    -spacing [expr {$grid_m5_pitch / 2.0 - $grid_m5_width}]
# The directory macros in the south corners stand at the edge of the bump array, with the other
# rail's bump 25 um to one side and none to the south, so the pairs nearest the south edge are
# wider to carry that rail sideways on M6.
add_pdn_stripe -grid core -layer M6 -width $grid_m6_south_width -pitch $grid_m6_pitch -offset $grid_m6_offset \
    -spacing [expr {$grid_m6_pitch / 2.0 - $grid_m6_south_width}] -number_of_straps $grid_m6_south_pairs
add_pdn_stripe -grid core -layer M6 -width $grid_m6_width -pitch $grid_m6_pitch \
    -offset [expr {$grid_m6_offset + $grid_m6_south_pairs * $grid_m6_pitch}] \
    -spacing [expr {$grid_m6_pitch / 2.0 - $grid_m6_width}]
for {set pair 0} {$pair < $grid_m7_column_pairs} {incr pair} {
    add_pdn_stripe -grid core -layer M7 -width $grid_m7_width -pitch $grid_m7_column_pitch \
        -offset [expr {$grid_m7_offset + $pair * $grid_m7_pair_pitch}] \
        -spacing [expr {$grid_m7_pair_pitch / 2.0 - $grid_m7_width}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own V6 arrays stand 34 nm apart where the rules want 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $grid_m6_m7_cut_pitch

# DIRECTORY MACROS
# Wide M5 straps over the directory macros land on their M4 supply pins and carry the groups'
# current density up to M6.
define_pdn_grid -name directory -voltage_domains CORE -macro -cells $ram_master \
    -halo [lrepeat 4 $grid_macro_halo]
add_pdn_stripe -grid directory -layer M5 -width $grid_m5_ram_width -pitch $grid_m5_ram_pitch \
    -offset $grid_m5_ram_offset -spacing [expr {$grid_m5_ram_pitch / 2.0 - $grid_m5_ram_width}]
add_pdn_connect -grid directory -layers {M4 M5}
add_pdn_connect -grid directory -layers {M5 M6}

# STAGING MACROS
define_pdn_grid -name staging -voltage_domains CORE -macro -cells $regfile_master \
    -halo [lrepeat 4 $grid_macro_halo]
add_pdn_stripe -grid staging -layer M5 -width $grid_m5_staging_width -pitch $grid_m5_staging_pitch \
    -offset $grid_m5_ram_offset -spacing [expr {$grid_m5_staging_pitch / 2.0 - $grid_m5_staging_width}] \
    -number_of_straps $grid_m5_staging_straps
add_pdn_connect -grid staging -layers {M4 M5}
add_pdn_connect -grid staging -layers {M5 M6}

pdngen

save_stage
