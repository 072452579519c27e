source flow/setup.tcl
load_stage

# PORT BUFFERS
# buffer_ports leaves out an input whose loads include kept cells (apb_rst_n feeds the reset
# bypass), so such an input gets its buffer by insert_buffer. The port nets are then kept, since
# a later repair may otherwise hang a new gate on a port ahead of its buffer.
buffer_ports -inputs -outputs
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set port_nets {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [lsearch -exact $clock_ports [$bterm getName]] >= 0} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
        continue
    }
    set unbuffered 0
    foreach iterm $loads {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set unbuffered 1
        }
    }
    if {$unbuffered && [$bterm getIoType] eq "INPUT"} {
        insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] -buffer_name port_buffer
        puts "resize: buffer inserted on input [$bterm getName]"
    }
    lappend port_nets [$net getName]
}
set_dont_touch [get_nets $port_nets]
puts "resize: [llength $port_nets] port nets kept"

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

save_stage
