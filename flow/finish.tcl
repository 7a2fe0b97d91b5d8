# Fill, final database, netlist, GDS, parasitics and the final timing report

source [file join [file dirname [info script]] common.tcl]
read_db $flow_dir/post_route.odb
setup_design
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Fill
# Filler cells only. Decap cells placed after routing can break spacing to the wires.
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies

# Final views
# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $flow_dir/final.v

# GDS
# KLayout finds the LEFs relative to the DEF's folder, so the technology file
# is written there. The fakeram macros have no layout of their own.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $platform/lef/fakeram7_256x256.lef $platform/lef/fakeram_256x128.lef
set flow_home $::env(FLOW_HOME)
exec $::env(PYTHON_EXE) $flow_home/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
    --output $flow_dir/final.lyt --lef-files {*}$lefs --reference-dir $flow_dir >@ stdout 2>@ stderr
set gds_files [lmap vt {L R SL} { file join $platform gds asap7sc7p5t_28_${vt}_220121a.gds }]
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=nce -rd in_def=$flow_dir/final.def -rd in_files=[join $gds_files] \
    -rd seal_file= -rd out_file=$flow_dir/final.gds -rd tech_file=$flow_dir/final.lyt -rd layer_map= \
    -r $flow_home/util/def2stream.py >@ stdout 2>@ stderr

# Parasitics
# The kit has one set of extraction rules, so both files hold the same
# figures. Each corner reads its own with read_spef -corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {ss ff} {
    write_spef $flow_dir/final.$corner.spef
}
foreach corner {ss ff} {
    read_spef -corner $corner $flow_dir/final.$corner.spef
}

# Final timing
report_timing_summary final
report_checks -path_delay min -corner ss -format end -digits 1
report_checks -path_delay min -corner ff -format end -digits 1
# report_clock_skew stops on -clocks in this OpenROAD, so it reports every clock
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_design_area
