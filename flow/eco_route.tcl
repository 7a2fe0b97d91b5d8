# Detailed routing of the ECO's changes

source [file join [file dirname [info script]] common.tcl]
read_db $flow_dir/repair.odb
setup_design
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

if {![grt::have_routes]} {
    error "repair.odb holds no global route"
}

# Nets that kept their wires are taken as routed, and the router searches
# again only where the changed nets need room.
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

# The finish stage starts from the database after the frozen flow's repair
# stage, and the ECO has made its own repairs before routing.
write_db $flow_dir/post_route.odb
