# RESETS
# The reset pins carry a zero input delay only so that each has a launch clock. Their real bound
# is the maximum delay below.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$apb_outside 0 [get_ports apb_rst_n]

# core_rst_n asserts asynchronously and is released through its synchronizer, so its paths need only
# a bound of one core period: its wire and buffering to the synchronizer and the test-mode bypass,
# and, less the output budget, the path through the synchronizer's clear to the ready outputs.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
# The layout flow leaves test_mode free, so it also sees the reset pin reach the ready outputs
# through the test-mode bypass. That path exists only with test_mode high, in shift, where the
# clocks run at 10 ns, so the flow gives it the shift bound. With test_mode low the ready outputs
# follow the synchronizer's flop, a path that every mode times against the clock.
if {$reloc_mode eq "flow"} {
    set ready_outputs [get_ports {h*_req_ready h*_rwd_ready h*_birsp_ready m*_rsp_ready}]
    set_max_delay -ignore_clock_latency 10000 -from [get_ports core_rst_n] -to $ready_outputs
}
# An asynchronous reset has no hold relation to any clock.
set_false_path -hold -from [get_ports core_rst_n]
# apb_rst_n is released through its own synchronizer in the APB domain and gets one APB period,
# which also bounds its path to apb_pready.
set_max_delay -ignore_clock_latency $apb_period -from [get_ports apb_rst_n]
# An asynchronous reset has no hold relation to any clock.
set_false_path -hold -from [get_ports apb_rst_n]
