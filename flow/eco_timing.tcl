# Timing of one mode at one corner, with the constraints as sign-off reads them

set flow_dir $::env(NCE_FLOW)
set platform $::env(PLATFORM_DIR)
set mode $::env(NCE_MODE)
set corner $::env(NCE_CORNER)
set report_dir $flow_dir/reports
file mkdir $report_dir
set_thread_count $::env(NCE_THREADS)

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
set spef $flow_dir/final.[string tolower $corner].spef
read_spef $spef

# The constraints hold scan_en and scan_in at 0 in func mode when they see
# sign-off's mode variable, as sign-off times that mode.
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
read_sdc $::env(NCE_ROOT)/constraints/$mode.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
# The constraints set loads after the parasitics were read, so they are read again.
read_spef $spef
report_parasitic_annotation

set file $report_dir/timing_${mode}_${corner}.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $file
report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
tee -quiet -append -file $file {report_worst_slack -max -digits 1}
tee -quiet -append -file $file {report_tns -max -digits 1}
tee -quiet -append -file $file {report_worst_slack -min -digits 1}
tee -quiet -append -file $file {report_tns -min -digits 1}
puts "$mode $corner setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps\
 TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps,\
 hold WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps\
 TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] ps"
