# Design repair on the placed netlist

source [file join [file dirname [info script]] common.tcl]
read_db $flow_dir/stitch.odb
setup_design
read_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Tie cells
# Synthesis leaves one tie cell for each value, so each load gets its own.
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

# scan_mode is held at 0 in the constraints, and repair_design leaves a
# constant net alone. Its net reaches every reset synchronizer and SRAM
# enable, so the case analysis is lifted while the design is repaired.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]
global_connect
estimate_parasitics -placement

check_constraints
check_supplies global
report_timing_summary resize

write_db $flow_dir/resize.odb
