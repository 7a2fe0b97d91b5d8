# Global routing, timing repair on its parasitics, and antennas

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] electrical.tcl]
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
# Electrical repair always (scan_en and scan_in are free in the flow's func,
# scan_mode is held); timing only where slack on the routed estimate is
# below the margins. Moved and new cells are routed again incrementally.
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "setup slack [format %.1f $setup_slack] ps, hold slack [format %.1f $hold_slack] ps after global route"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/global_route_before_repair.electrical.txt
global_route -start_incremental
repair_electrical scan_mode
if {$setup_slack < $setup_margin_ps || $hold_slack < 0} {
    repair_timing -setup -setup_margin $setup_margin_ps
    repair_timing -hold -hold_margin $hold_margin_ps
}
detailed_placement
set overflow [route -end_incremental -congestion_report_file $report_dir/global_route.repair.congestion.rpt]
if {$overflow > 0} {
    write_db $flow_dir/global_route-failed.odb
    error "global route overflows by $overflow after timing repair"
}
estimate_parasitics -global_routing

# Scan inputs in shift
# Sign-off times each input against one register whose clock arrival is
# nearest the tree's mean, chosen in each corner's session, while this
# session holds both corners and a tree on estimates. In rel-2b the two views
# of scan_in[2] to its first flop differed by 57 ps (+43.8 ps here, -14.2 ps
# at SS in sign-off), so the scan inputs get a margin of their own, made up
# by delay buffers at the first flop. Only scan_in is taken: the case
# analysis of func holds it at 0, so its delay costs no functional path.
set scan_input_hold_margin_ps 80
set scan_input_buffer BUFx2_ASAP7_75t_R
set scan_input_max_buffers 8
proc repair_scan_input_hold {} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    # Endpoints by name: the path objects go stale once a buffer is added.
    set paths {}
    foreach path [find_timing_paths -path_delay min -from [get_ports {scan_in[*]}] -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
        set slack [sta::time_sta_ui [$path slack]]
        if {$slack < $::scan_input_hold_margin_ps} { lappend paths [list [get_full_name [$path pin]] $slack] }
    }
    set report [open $::report_dir/global_route.scan_inputs.txt w]
    if {![llength $paths]} {
        puts $report "every scan input path has $::scan_input_hold_margin_ps ps"
        close $report
        return
    }
    global_route -start_incremental
    # insert_buffer legalizes each new buffer, and crashes in the legalizer
    # (pointOffMacro) until the legalizer has read the design, which a
    # detailed placement of the legal design does without moving a cell.
    detailed_placement
    set added 0
    foreach path $paths {
        lassign $path name before
        set inst [sta::sta_to_db_inst [[get_pins $name] instance]]
        lassign [$inst getLocation] x y
        set location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
        set count 0
        while {$count < $::scan_input_max_buffers} {
            set slack [get_property [get_pins $name] slack_min]
            if {$slack >= $::scan_input_hold_margin_ps} break
            set iterm [$inst findITerm [get_property [get_pins $name] lib_pin_name]]
            set net [$iterm getNet]
            if {[llength [$net getITerms]] != 2} {
                puts $report "$name: its net [$net getName] has other loads, left"
                break
            }
            insert_buffer -net [$net getName] -buffer_cell $::scan_input_buffer -location $location \
                -buffer_name scan_input_hold -net_name scan_input_hold_net
            incr count
            incr added
        }
        puts $report [format "%s %.1f %.1f %d" $name $before [get_property [get_pins $name] slack_min] $count]
    }
    close $report
    puts "scan input hold: $added buffers at [llength $paths] endpoints"
    detailed_placement
    set overflow [route -end_incremental -congestion_report_file $::report_dir/global_route.scan_inputs.congestion.rpt]
    if {$overflow > 0} {
        write_db $::flow_dir/global_route-failed.odb
        error "global route overflows by $overflow after the scan input repair"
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
    # In OpenSTA a clock gate whose SE is held at 1 passes no rising edge, so
    # with scan_en at 1 every gated register is untimed here, while sign-off
    # times it (rel-2b: scan_in[2] to a gated flop, untimed here and -14.2 ps
    # at SS in sign-off). scan_en is left free, as in the flow's func.
    if {$mode eq "shift"} {
        unset_case_analysis [get_ports scan_en]
    }
    estimate_parasitics -global_routing
    set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts "$mode hold slack [format %.1f $hold_slack] ps after global route"
    if {$hold_slack < $hold_margin_ps} {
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
        repair_scan_input_hold
        report_timing_summary global_route_shift
    }
}

# Electrical repair after the hold buffers
# The hold buffers load the nets that they join, so slew and capacitance are
# repaired once more, in func (the loop ends with func read back).
global_route -start_incremental
repair_electrical scan_mode
detailed_placement
set overflow [route -end_incremental -congestion_report_file $report_dir/global_route.electrical.congestion.rpt]
if {$overflow > 0} {
    write_db $flow_dir/global_route-failed.odb
    error "global route overflows by $overflow after the electrical repair"
}
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/global_route.electrical.txt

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
