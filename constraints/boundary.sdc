set host_inputs [get_ports -filter "direction == input" {h?_req_* h?_rwd_* h?_ndr_* h?_drs_*}]
set host_outputs [get_ports -filter "direction == output" {h?_req_* h?_rwd_* h?_ndr_* h?_drs_*}]
set bi_inputs [get_ports -filter "direction == input" {h?_bisnp_* h?_birsp_*}]
set bi_outputs [get_ports -filter "direction == output" {h?_bisnp_* h?_birsp_*}]
set media_inputs [get_ports -filter "direction == input" {m?_req_* m?_rsp_*}]
set media_outputs [get_ports -filter "direction == output" {m?_req_* m?_rsp_*}]
set apb_inputs [get_ports -filter "direction == input" apb_p*]
set apb_outputs [get_ports -filter "direction == output" {apb_p* apb_irq}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# DRIVERS AND LOADS
# Sign-off wants a driver on every input and a load on every output in each mode. The block's
# timing views leave the drivers out, since the top level times its own.
if {$reloc_mode ne "view"} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $host_inputs
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $bi_inputs
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $media_inputs
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $apb_inputs
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $scan_inputs
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {core_clk apb_clk core_rst_n apb_rst_n test_mode}]
}
set_load 4 $host_outputs
set_load 4 $bi_outputs
set_load 4 $media_outputs
set_load 8 $apb_outputs
set_load 4 $scan_outputs
