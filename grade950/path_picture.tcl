# Setup picture of a database at SS: failing endpoints and worst slack per
# path group and per unit, and the worst paths split into launch, logic, wire
# and capture, each marked as a port, macro or wire-bound path
#
# Run in the grade's tree (flow/common.tcl reads the grade's settings and the
# kit copy of PLATFORM_DIR):
#   NCE_DB       database (global_route.odb, detail_place.odb, ...)
#   NCE_OUT      report file
#   NCE_MARGIN   slack in ps under which an endpoint is counted (default 0)
#   NCE_PATHS    number of worst paths to split (default 30)
#   NCE_SPEF     SPEF for the ss corner, in place of the estimate (optional)
#   NCE_PROPAGATED  1 for a database with its clock tree (propagated clocks)
#   NCE_GLOBAL_ROUTE 1 to route the database globally with the flow's layers
#                and adjustments and time it on that route's parasitics

source [file join $::env(NCE_ROOT) flow common.tcl]
read_db $::env(NCE_DB)
setup_design
if {[info exists ::env(NCE_PROPAGATED)] && $::env(NCE_PROPAGATED)} {
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
} else {
    read_constraints
}
if {[info exists ::env(NCE_SPEF)] && $::env(NCE_SPEF) ne ""} {
    read_spef -corner ss $::env(NCE_SPEF)
} elseif {[info exists ::env(NCE_GLOBAL_ROUTE)] && $::env(NCE_GLOBAL_ROUTE)} {
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    foreach {layer adjustment} $routing_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    pin_access
    global_route -allow_congestion -congestion_iterations $route_congestion_iterations
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
set margin [expr {[info exists ::env(NCE_MARGIN)] ? $::env(NCE_MARGIN) : 0}]
set count [expr {[info exists ::env(NCE_PATHS)] ? $::env(NCE_PATHS) : 30}]
set out [open $::env(NCE_OUT) w]
puts $out "database $::env(NCE_DB)"
puts $out "setup at SS, endpoints under $margin ps, parasitics from [expr {[info exists ::env(NCE_SPEF)] && $::env(NCE_SPEF) ne "" ? "the SPEF" : ([info exists ::env(NCE_GLOBAL_ROUTE)] && $::env(NCE_GLOBAL_ROUTE) ? "global route" : "placement")}]"

# The unit of a pin: the first level of the hierarchy, with the lane for the array
proc unit_of {name} {
    set name [string map {\\ {}} $name]
    set parts [split $name /]
    if {[llength $parts] == 1} { return "(port)" }
    set unit [lindex $parts 0]
    if {$unit eq "u_array" && [regexp {^lane\[(\d+)\]} [lindex $parts 1] -> lane]} {
        return "u_array/lane"
    }
    if {[string match spare_* $unit]} { return "(spares)" }
    return $unit
}

set ends [find_timing_paths -path_delay max -corner ss -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max [expr {$margin}]]
array set group_count {}
array set group_worst {}
array set unit_count {}
array set unit_worst {}
foreach end $ends {
    set slack [get_property $end slack]
    set group [get_property [get_property $end endpoint_clock] full_name]
    if {$group eq ""} { set group "(none)" }
    set unit [unit_of [get_full_name [get_property $end endpoint]]]
    foreach {table key} [list group $group unit $unit] {
        upvar 0 ${table}_count c ${table}_worst w
        if {![info exists c($key)]} { set c($key) 0; set w($key) $slack }
        incr c($key)
        set w($key) [expr {min($w($key), $slack)}]
    }
}
set under {}
foreach bound {0 10 50} {
    if {$bound > $margin} continue
    lappend under "[llength [lmap end $ends { if {[get_property $end slack] >= $bound} continue; set end }]] under $bound ps"
}
puts $out "\n[llength $ends] endpoints under $margin ps[expr {[llength $under] ? " ([join $under {, }])" : ""}]"
puts $out [format "%-28s %9s %10s" "capture clock" endpoints "worst ps"]
foreach key [lsort [array names group_count]] {
    puts $out [format "%-28s %9d %10.1f" $key $group_count($key) $group_worst($key)]
}
puts $out [format "\n%-28s %9s %10s" "unit of the endpoint" endpoints "worst ps"]
foreach key [lsort [array names unit_count]] {
    puts $out [format "%-28s %9d %10.1f" $key $unit_count($key) $unit_worst($key)]
}

# Worst paths, one per endpoint
puts $out [format "\n%-8s %7s %7s %7s %7s %6s %-10s  %s" slack launch logic wire capture cells kind "start -> end"]
set paths [lrange [find_timing_paths -path_delay max -corner ss -group_path_count $count -endpoint_path_count 1 \
    -sort_by_slack] 0 [expr {$count - 1}]]
foreach end $paths {
    set points [get_property $end points]
    set logic 0.0
    set wire 0.0
    set cells 0
    set previous ""
    set start_arrival ""
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            set step [expr {$arrival - $previous}]
            if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
                set logic [expr {$logic + $step}]
                incr cells
            } else {
                set wire [expr {$wire + $step}]
            }
        } else {
            set start_arrival $arrival
        }
        set previous $arrival
    }
    set start [get_full_name [get_property $end startpoint]]
    set endpoint [get_full_name [get_property $end endpoint]]
    set start_cell [get_property [get_property $end startpoint] is_port]
    set kind {}
    if {[get_property [get_property $end startpoint] is_port] || [get_property [get_property $end endpoint] is_port]} {
        lappend kind port
    }
    foreach pin [list [get_property $end startpoint] [get_property $end endpoint]] {
        if {![get_property $pin is_port] && [string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend kind macro
        }
    }
    if {$wire > 0.35 * ($logic + $wire)} { lappend kind wire }
    if {![llength $kind]} { lappend kind logic }
    # Launch: the arrival at the start point; required: the capture edge with its latency, less setup and uncertainty
    set capture [expr {[get_property [lindex $points end] arrival] + [get_property $end slack]}]
    puts $out [format "%8.1f %7.1f %7.1f %7.1f %7.1f %6d %-10s  %s -> %s" [get_property $end slack] $start_arrival \
        $logic $wire $capture $cells [join $kind ,] $start $endpoint]
}
close $out
