# Parasitics of the routed database for the setup repair after routing
# Extraction drops the router's patches from the database, so it runs in a
# session of its own and the repair reads the routed database untouched.

source [file join [file dirname [info script]] common.tcl]
read_db $flow_dir/detail_route.odb
setup_design

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/post_route.spef
