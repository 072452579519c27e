# RESETS
# The reset pins carry a zero input delay only so that each has a launch clock. Their real bound
# is the maximum delay below.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$apb_outside 0 [get_ports apb_rst_n]

# core_rst_n asserts asynchronously and is released through its synchronizer, so its paths need only
# a bound of one core period: its wire and buffering to the synchronizer and the test-mode bypass,
# and, less the output budget, the path through the synchronizer's clear to the ready outputs.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
# An asynchronous reset has no hold relation to any clock.
set_false_path -hold -from [get_ports core_rst_n]
# apb_rst_n is released through its own synchronizer in the APB domain and gets one APB period,
# which also bounds its path to apb_pready.
set_max_delay -ignore_clock_latency $apb_period -from [get_ports apb_rst_n]
# An asynchronous reset has no hold relation to any clock.
set_false_path -hold -from [get_ports apb_rst_n]
