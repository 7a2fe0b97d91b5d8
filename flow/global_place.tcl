# Global placement, timing driven, with port buffers

source [file join [file dirname [info script]] common.tcl]
read_db $flow_dir/scan.odb
setup_design
read_constraints
check_constraints

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

# Each port that switches gets a buffer of its own
buffer_ports -inputs -outputs
global_connect

global_placement -timing_driven -density $place_density
estimate_parasitics -placement
global_connect

report_timing_summary global_place
if {[catch {check_constraints; check_supplies global} message]} {
    write_db $flow_dir/global_place-failed.odb
    error $message
}

write_db $flow_dir/global_place.odb
