# Global routing, timing repair on its parasitics, and antennas

source [file join [file dirname [info script]] common.tcl]
read_db $flow_dir/cts.odb
setup_design
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Routing with overflow is finished and saved, so that its congestion map can
# be read, and the stage then fails.
proc route {args} {
    tee -variable route_log [list global_route -allow_congestion -congestion_iterations $::route_congestion_iterations -verbose {*}$args]
    set total [regexp -all -inline -line {^Total\s.*$} $route_log]
    if {![llength $total]} {
        write_db $::flow_dir/global_route-failed.odb
        error "no congestion table in the router's report"
    }
    return [lindex [lindex $total end] end]
}

pin_access
set overflow [route -congestion_report_file $report_dir/global_route.congestion.rpt]
if {$overflow > 0} {
    write_db $flow_dir/global_route-failed.odb
    write_def $flow_dir/global_route-failed.def
    error "global route overflows by $overflow"
}
estimate_parasitics -global_routing
report_timing_summary global_route_before_repair

# Timing repair
# Only where slack on the routed estimate is below the margins. Moved and new
# cells are routed again incrementally.
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "setup slack [format %.1f $setup_slack] ps, hold slack [format %.1f $hold_slack] ps after global route"
if {$setup_slack < $setup_margin_ps || $hold_slack < 0} {
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_margin_ps
    repair_timing -hold -hold_margin $hold_margin_ps
    detailed_placement
    set overflow [route -end_incremental -congestion_report_file $report_dir/global_route.repair.congestion.rpt]
    if {$overflow > 0} {
        write_db $flow_dir/global_route-failed.odb
        error "global route overflows by $overflow after timing repair"
    }
    estimate_parasitics -global_routing
}

# Hold in shift
# Read as at the clock tree, shift first and func after, each repaired only
# where the routed estimate misses hold.
foreach mode {shift func} {
    sta::clear_sta
    set ::clock_arrival::referenced {}
    tee -variable mode_log [list read_sdc $::env(NCE_ROOT)/constraints/$mode.sdc]
    set unmatched [regexp -all -inline -line {^.*not found.*$} $mode_log]
    if {[llength $unmatched]} {
        error "$mode constraints match nothing: [join $unmatched {; }]"
    }
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
    set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts "$mode hold slack [format %.1f $hold_slack] ps after global route"
    if {$hold_slack < 0} {
        global_route -start_incremental
        repair_timing -hold -hold_margin $hold_margin_ps
        detailed_placement
        set overflow [route -end_incremental -congestion_report_file $report_dir/global_route.$mode.congestion.rpt]
        if {$overflow > 0} {
            write_db $flow_dir/global_route-failed.odb
            error "global route overflows by $overflow after $mode hold repair"
        }
        estimate_parasitics -global_routing
    }
    if {$mode eq "shift"} {
        report_timing_summary global_route_shift
    }
}

# Antennas
# The kit has no antenna rules and no diode cell, so both find nothing today.
repair_antennas
check_antennas -report_file $report_dir/global_route.antennas.txt
check_placement -verbose
global_connect

check_constraints
check_supplies
report_timing_summary global_route

write_db $flow_dir/global_route.odb
write_def $flow_dir/global_route.def
