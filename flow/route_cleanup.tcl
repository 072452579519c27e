# VIOLATIONS LEFT BY THE ROUTE
# A violation that the route leaves lies between wires that it cannot part along their own guides,
# as the wide clock trunk and a leaf clock net on one M6 track did (runs/floorplan_south_main.rst).
# The nets that it names and every net with a wire on its layer within a micron of it are routed
# again from new global routes.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round(1.0 * $dbu)}]
set boxes {}
set again {}
detailed_route -check_only -output_drc $cleanup_report
set handle [open $cleanup_report]
while {[gets $handle line] >= 0} {
    if {[regexp {srcs: (.*)} $line -> sources]} {
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name]} {
                lappend again $name
            }
        }
    } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
        lappend boxes [list $layer [expr {round($x1 * $dbu) - $margin}] [expr {round($y1 * $dbu) - $margin}] \
                           [expr {round($x2 * $dbu) + $margin}] [expr {round($y2 * $dbu) + $margin}]]
    }
}
close $handle
if {[llength $boxes]} {
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set extent [$wire getBBox]
        foreach box $boxes {
            lassign $box layer x1 y1 x2 y2
            if {[$extent xMax] < $x1 || [$extent xMin] > $x2 || [$extent yMax] < $y1 || [$extent yMin] > $y2} continue
            $shapes begin $wire
            while {[$shapes next $shape]} {
                if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer} continue
                if {[$shape xMax] < $x1 || [$shape xMin] > $x2 || [$shape yMax] < $y1 || [$shape yMin] > $y2} continue
                lappend again [$net getName]
                break
            }
        }
    }
    set again [lsort -unique $again]
    puts "leftover violations: [llength $boxes], nets routed again: [join $again {, }]"
    foreach name $again {
        odb::dbWire_destroy [[$block findNet $name] getWire]
    }
    global_route -start_incremental
    global_route -end_incremental
    detailed_route -output_drc $cleanup_report -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer -verbose 1 {*}$clock_route_args
}
