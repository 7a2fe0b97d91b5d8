# Detailed routing of the ECO's changes

source [file join [file dirname [info script]] common.tcl]
read_db $flow_dir/repair.odb
setup_design
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

if {![grt::have_routes]} {
    error "repair.odb holds no global route"
}

# Nets to route
# The frozen wires stay, so that a net the ECO did not touch keeps its
# layout. The repair stage removed the wires of every net whose pins changed
# or moved, and the router routes only those in its first two passes. After
# that it moves kept wires where markers remain: 97 nets on rel-4's ECO,
# among them the clock roots, whose tapers at the pins are lost when the
# database is read.
set block [ord::get_db_block]
set kept 0
set open 0
foreach net [$block getNets] {
    if {[$net isSpecial] || ![llength [$net getGuides]]} continue
    if {[$net getWire] eq "NULL"} { incr open } else { incr kept }
}
puts "nets to route: $open, frozen wires kept: $kept"

# Pins that stopped an earlier attempt
# The router can stop after its first pass on a pin of a net that the ECO
# did not touch, which a new neighbour has left without an access point
# (DRT-1231). scripts/eco_route.sh then runs the route again with each such
# pin named here, and its net loses its wire too.
set unwire [expr {[info exists ::env(NCE_ROUTE_UNWIRE)] ? $::env(NCE_ROUTE_UNWIRE) : ""}]
foreach name [regexp -all -inline {\S+} $unwire] {
    set inst [$block findInst [file dirname $name]]
    if {$inst eq "NULL"} {
        error "no instance [file dirname $name] for the pin $name"
    }
    set net [[$inst findITerm [file tail $name]] getNet]
    if {$net eq "NULL"} {
        error "no net on the pin $name"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "[$net getName] loses its wire, since $name had no access point"
}
detailed_route -output_drc $report_dir/detail_route.drc.rpt -drc_report_iter_step 10 -verbose 1
check_antennas -report_file $report_dir/detail_route.antennas.txt
if {![design_is_routed -verbose]} {
    write_db $flow_dir/detail_route-failed.odb
    error "some nets are not routed"
}

# Markers
set markers 0
if {[file exists $report_dir/detail_route.drc.rpt]} {
    set markers [regexp -all {violation type} [read [open $report_dir/detail_route.drc.rpt]]]
}
puts "detailed route left $markers markers"
set report [open $report_dir/detail_route.markers.txt w]
puts $report "markers $markers"
close $report

write_db $flow_dir/detail_route.odb
