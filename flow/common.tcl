# Kit views, constraints and checks shared by the stages

source [file join [file dirname [info script]] settings.tcl]
set flow_dir $::env(NCE_FLOW)
set report_dir $flow_dir/reports
set platform $::env(PLATFORM_DIR)
file mkdir $report_dir
set_thread_count $::env(NCE_THREADS)

# Liberty at the slow and fast corners
# The SRAM models have one view, which serves both corners.
source $platform/liberty_suppressions.tcl
suppress_message STA 1111
define_corners ss ff
foreach corner {ss ff} tag {SS FF} {
    foreach vt {LVT RVT SLVT} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x256.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
}

# Parasitics, layers and cells, once the design is loaded
# The platform gives M8 and M9 no resistance, which stops the grid analysis.
proc setup_design {} {
    source $::platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_dont_use $::env(NCE_DONT_USE)
}

# Constraints
# A pattern that matches nothing is only a warning in OpenSTA, so we stop on it.
proc read_constraints {} {
    tee -variable sdc_log [list read_sdc $::env(NCE_ROOT)/constraints/func.sdc]
    set unmatched [regexp -all -inline -line {^.*not found.*$} $sdc_log]
    if {[llength $unmatched]} {
        error "constraints match nothing: [join $unmatched {; }]"
    }
}

# Timing checks
# check_setup counts an endpoint that only an asynchronous input reaches as
# unconstrained, even where a set_max_delay bounds it, so we take those out.
proc check_constraints {} {
    tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
    set open {}
    foreach line [split [string trim $setup_log] \n] {
        set line [string trim $line]
        if {$line eq "" || [regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $line]} continue
        set pin [sta::find_pin $line]
        if {$pin ne "NULL" && $pin ne "" && [llength [find_timing_paths -to $pin]]} continue
        lappend open $line
    }
    if {[llength $open]} {
        puts [join $open \n]
        error "check_setup is not clean"
    }
}

# Supply checks
# Every supply pin must be on its net, and each net must reach every instance
# through the grid. Before legalization the cells are off their rails, so only
# the grid itself is checked then.
proc check_supplies {{placement legal}} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} { lappend open [$iterm getName] }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins unconnected, first [lrange $open 0 4]"
    }
    set mode [expr {$placement eq "legal" ? {} : {-floorplanning}}]
    foreach net {VDD VSS} {
        check_power_grid -net $net {*}$mode -error_file $::report_dir/grid_$net.rpt
    }
}

# Timing report
proc report_timing_summary {stage} {
    set file $::report_dir/$stage.timing.txt
    report_checks -path_delay max -corner ss -group_path_count 20 -fields {slew cap fanout} -digits 1 > $file
    report_checks -path_delay min -corner ff -group_path_count 5 -digits 1 >> $file
    report_tns -digits 1 >> $file
    report_wns -digits 1 >> $file
    report_worst_slack -max -digits 1 >> $file
    tee -quiet -append -file $file {report_design_area}
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_design_area
}
