# Hand-off views for the chip top, one corner a session

source [file join [file dirname [info script]] settings.tcl]
set flow_dir $::env(NCE_FLOW)
set platform $::env(PLATFORM_DIR)
set corner $::env(NCE_CORNER)
set view_dir $flow_dir/views
file mkdir $view_dir
set_thread_count $::env(NCE_THREADS)

# Liberty of this corner alone
# With several corners loaded, a fast timing model takes the slow corner's
# clock-to-output delays, which would hide hold misses at the top.
source $platform/liberty_suppressions.tcl
suppress_message STA 1111
foreach vt {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

read_db $flow_dir/final.odb
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $view_dir/nce_$corner.spef
if {![file exists $view_dir/nce_$corner.spef]} {
    error "no parasitics were extracted from final.odb"
}

# Timing model
# The functional constraints are read without their driving cells, which the
# model would otherwise count into every arc from a port.
set ::clock_tree_built 1
set ::env(NCE_NO_DRIVERS) 1
read_sdc $::env(NCE_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name nce_$corner -cell_name nce $view_dir/nce_$corner.lib
report_checks -path_delay min_max -digits 1 > $view_dir/nce_$corner.timing.txt

# The abstract does not depend on the corner
if {$corner eq "TT"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/nce.lef
}
