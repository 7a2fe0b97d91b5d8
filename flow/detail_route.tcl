# Detailed routing

source [file join [file dirname [info script]] common.tcl]
read_db $flow_dir/global_route.odb
setup_design
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Start only from a global route without overflow and with timing nearly met,
# since the router takes most of the flow's time.
if {![grt::have_routes]} {
    error "global_route.odb holds no global route"
}
estimate_parasitics -global_routing
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "setup slack [format %.1f $setup_slack] ps, hold slack [format %.1f $hold_slack] ps at global route"
if {$setup_slack < $route_min_setup_ps || $hold_slack < $route_min_hold_ps} {
    error "timing is too far from closure to route"
}

detailed_route -output_drc $report_dir/detail_route.drc.rpt -drc_report_iter_step 10 -verbose 1
check_antennas -report_file $report_dir/detail_route.antennas.txt
if {![design_is_routed -verbose]} {
    write_db $flow_dir/detail_route-failed.odb
    error "some nets are not routed"
}

# Markers
# The router writes one 'violation type' record for each marker it leaves.
# A routed database with markers still goes on to fill and GDS, so that
# sign-off reports every class of violation; its routing check fails on them.
set markers 0
if {[file exists $report_dir/detail_route.drc.rpt]} {
    set markers [regexp -all {violation type} [read [open $report_dir/detail_route.drc.rpt]]]
}
puts "detailed route left $markers markers"
set report [open $report_dir/detail_route.markers.txt w]
puts $report "markers $markers"
close $report

write_db $flow_dir/detail_route.odb
