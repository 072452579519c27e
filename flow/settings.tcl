# FLOORPLAN
# The outline is that of the frozen netlist (2108485) at 63% starting utilization, 1.6:1, and
# stays fixed, so a later RTL change moves the utilization and not the die.
set die_width 303.750
set die_height 189.810
set core_margin 2.16            ;# die edge to core, eight rows
set core_utilization 0.63       ;# starting utilization the outline was sized for
set aspect_ratio 1.6            ;# die width over height, wide side north
set site_name asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Placed utilization may exceed the floorplan's by what scan, taps and repair add.
set utilization_growth_max 0.12

# MACROS
set ram_master fakeram_256x64
set regfile_master fakeregfile_128x64
set ram_bank_regexp {g_bank\[(\d+)\]}   ;# directory bank of a fakeram instance
set ram_way_regexp {g_macro\[(\d+)\]}   ;# macro within its bank
set regfile_slice_regexp {g_staging\[(\d+)\]}
set macro_halo 1.5              ;# placement keep-out around every macro
set pair_channel 18.0           ;# shared pin channel between the two macros of a bank
set pair_gap 3.0                ;# back-to-back gap between neighbouring banks
set row_channel 4.0             ;# between the two macro rows of a group
set north_band_min 20.0         ;# least height left above the groups for the host ports
set media_span 80.0             ;# centre of the south edge kept for the media pins
# The media ports' logic takes a band along the south edge of the spine, under the staging macros.
# Its height is a multiple of 2.16 um, the common step of the rows and the M4 tracks, so that the
# staging pins stay on M4 tracks as they did on the core edge.
set media_band 21.6
set regfile_gap 10.0            ;# free floor in front of each staging macro's pin column
set regfile_orient MY           ;# pins on the east edge
set regfile_access_offset 0.018 ;# from the pin column's outer edge out to the nearest M5 track
set regfile_m3_clearance 0.015  ;# from the pin column's outer edge in to the nearest M3 track

# RESET BYPASS
set reset_bypass_regexp {_reset_sync\.u_(select|select_n|pin_path)$}

# PINS
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5 M7}
set pin_corner_avoid 4.0        ;# no pins this close to a die corner
set port_buffer_cell BUFx2_ASAP7_75t_L  ;# for inputs that buffer_ports leaves out

# POWER GRID
# Strap centres lie on tracks. The core origin is at 2.16 um, so the offsets below put the first
# VDD strap on a track, and each half pitch is a whole number of tracks.
# Track shares: a strap wider than 0.033 um keeps 0.072 um from other wires, so a minimum-width
# wire (0.032 um) cannot use a track within 0.088 um of its edge. An M6 strap of 0.288 um closes
# 7 of the 0.064 um tracks, so a pair every 6.912 um (108 tracks) takes 13% of M6. The four pairs
# nearest the south edge are 0.544 um wide and close 11 tracks each, which makes 14% of M6. An M7
# strap of 0.544 um closes 11 tracks. M6 widths come from its width table (0.16, 0.288 and up).
# M7 straps stand only under the bump columns, which lie 25 um apart with the rails alternating
# by row, so every strap is a feed point under some pad. Each column holds three VDD/VSS pairs
# within 7.3 um of its centre (a pad is 16 um), 66 of its 391 tracks, 17% of M7.
set grid_m1_width 0.018
set grid_m2_width 0.018
set grid_rail_pitch 0.54
set grid_m5_width 0.12
set grid_m5_pitch 5.376
set grid_m5_offset 0.192
set grid_m5_ram_width 0.6       ;# wide straps over the directory macros
set grid_m5_ram_pitch 4.32
set grid_m5_ram_offset 0.5
# Six straps over each staging macro land on its M4 supply pins and stop 1.4 um short of its pin
# column, where a strap would hem in the pins.
set grid_m5_staging_width 0.792
set grid_m5_staging_pitch 2.4
set grid_m5_staging_straps 3   ;# VDD and VSS pairs
set grid_m6_width 0.288
set grid_m6_pitch 6.912
set grid_m6_offset 0.272
set grid_m6_south_width 0.544
set grid_m6_south_pairs 4       ;# wide pairs from the south core edge, up to y 27 um
set grid_m7_width 0.544
set grid_m7_column_pitch 25.024  ;# 391 tracks, half the bump pitch
set grid_m7_column_pairs 3
set grid_m7_pair_pitch 5.632     ;# 88 tracks
set grid_m7_offset 4.880         ;# first column centred 14.1 um from the die edge, by the first bump column
set grid_macro_halo 0.5        ;# inside the placement keep-out, so the rails beside a macro still reach a strap
set grid_m6_m7_cut_pitch {0.078 0.078}
set grid_m6_share_max 0.15
set grid_m7_share_max 0.20

# THRESHOLD MIX
set slvt_share_max 0.35         ;# of the standard cells, taps and macros left out

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# SCAN
set scan_chain_count 16
set scan_apb_chain 15           ;# chains 0 to 14 take core_clk flops
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_sync_regexp {u_\w*sync\.stage(\d+)}   ;# synchronizer stage, by its index
set scan_sync_first_stage 1
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_band 10.8              ;# height of the serpentine bands of the stitching order

# PLACEMENT
set place_density 0.68
set place_pad_left 0
set place_pad_right 0

# ROUTING LAYERS
set min_routing_layer M2
set max_routing_layer M7

# CLOCK
# Clock nets above the register nets keep to M5 to M7, where M6 and M7 have 12 ohm/um against
# 20 on M4. The tree's estimates then price the layers that these nets are routed on.
set min_clock_layer M5
set clock_trunk_cell BUFx24_ASAP7_75t_SL
set clock_trunk_stages 3        ;# buffers from the west pin to the core centre
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_cluster_size 30       ;# registers a leaf buffer; the default took 20 ps more insertion
set clock_leaf_layers {M4 M5}   ;# horizontal and vertical layer of the register nets' estimate
# The trunk takes the next widths of the layers' width tables, with the wide-metal spacing.
set clock_trunk_width {M5 0.12 M6 0.16 M7 0.16}
set clock_trunk_spacing {M2:M4 *2 M5:M7 0.072}
set clock_balance_window 4.0    ;# ps around the target that a leaf's mean arrival may lie in
set clock_balance_reach 24.0    ;# ps from the latest sink back to the target
set clock_balance_cells {}
foreach size {BUFx4 BUFx8 BUFx12f BUFx16f} {
    foreach flavour {SL L R} {
        lappend clock_balance_cells ${size}_ASAP7_75t_$flavour
    }
}
set clock_balance_flavours {SL L R}   ;# after routing, where a cell keeps its size
set clock_balance_gate_cells {}
foreach size {ICGx2 ICGx3 ICGx4 ICGx5 ICGx5p33DC ICGx6p67DC ICGx8DC} {
    foreach flavour {SL L R} {
        lappend clock_balance_gate_cells ${size}_ASAP7_75t_$flavour
    }
}

# GLOBAL ROUTING
set global_route_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}
set route_hold_margin 10        ;# ps kept over hold for the extracted wires

# DETAILED ROUTING
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}   ;# every threshold flavour, to match each row's implant
