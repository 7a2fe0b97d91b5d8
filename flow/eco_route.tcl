# Detailed routing of the ECO's changes

source [file join [file dirname [info script]] common.tcl]
read_db $flow_dir/repair.odb
setup_design
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

if {![grt::have_routes]} {
    error "repair.odb holds no global route"
}

# Every signal wire is removed, and the router routes the whole design again
# along the guides of the incremental global route, which kept every
# unchanged net's guide. With the frozen wires left in place (the changed
# nets' wires removed), a trial on rel-2b's repair stage held 33.5 GB and
# read 948,869 violations at 30% of its first pass, against 20,199 at the end
# of the first pass of rel-3's whole route.
set removed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr removed
}
puts "signal wires removed: $removed"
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
