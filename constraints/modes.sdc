# MODE CONTROL
if {$reloc_mode in {func view}} {
    # Functional mode, and the timing views written in it, hold the scan and test controls low.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode keeps the reset synchronizers in the path.
    set_case_analysis 0 [get_ports test_mode]
} elseif {$reloc_mode eq "shift"} {
    # Shift mode holds every scan flop on its scan input.
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode bypasses the reset synchronizers, so the reset pins control reset directly.
    set_case_analysis 1 [get_ports test_mode]
}
