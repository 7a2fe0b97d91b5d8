# Detailed placement

source [file join [file dirname [info script]] common.tcl]
read_db $flow_dir/resize.odb
setup_design
read_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
check_constraints
check_supplies
report_timing_summary detail_place

write_db $flow_dir/detail_place.odb
write_def $flow_dir/detail_place.def
