# Timing of one mode at one corner from the hand-off views alone, in OpenSTA

set view_dir $::env(NCE_VIEWS)
set mode $::env(NCE_MODE)
set corner $::env(NCE_CORNER)
set report_dir $::env(NCE_REPORTS)
file mkdir $report_dir

# Liberty of the installed kit and of the SRAM macros, this corner alone
# The sequential cells come from NCE_SEQ_LIBERTY: the copy whose clock gates
# OpenSTA times as in silicon (flow/handoff_liberty.py), or the kit's own
# files. The kit's Liberty warns of timing groups on output ports (STA 1212),
# as in the kit's own suppressions file, which is written for OpenROAD.
set platform $::env(FLOW_HOME)/platforms/asap7
set sequential_dir $::env(NCE_SEQ_LIBERTY)
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $sequential_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

proc read_lines {file} {
    set handle [open $file]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    return $lines
}

# Views
# A pattern that matches nothing is only a warning in OpenSTA, so any warning
# while the constraints are read stops the run.
read_verilog $view_dir/final.v
link_design nce
set base $report_dir/handoff_${mode}_${corner}
set sdc $view_dir/nce_${mode}_${corner}.sdc
sta::redirect_file_begin $base.sdc_log
set failed [catch { read_sdc $sdc } message]
sta::redirect_file_end
if {$failed} {
    error $message
}
set warnings [lsearch -all -inline -regexp [read_lines $base.sdc_log] {^Warning}]
if {[llength $warnings]} {
    error "[file tail $sdc]: [join $warnings {; }]"
}
read_spef $view_dir/nce_$corner.spef
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Parasitics
# The kit's unused inputs, the tree's dummy loads and a few unloaded outputs
# have no wire in the SPEF, so only a driver with loads counts as missing.
report_parasitic_annotation -report_unannotated > $base.annotation
set unannotated 0
set unloaded 0
foreach line [lrange [read_lines $base.annotation] 1 end] {
    set name [string trim $line]
    if {[regexp {^Found \d+} $name]} break
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} { error "cannot find $name, which report_parasitic_annotation lists" }
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
        incr unloaded
        continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} { incr unannotated } else { incr unloaded }
}

# Unconstrained endpoints
# check_setup lists an endpoint that only an asynchronous input reaches even
# where a set_max_delay bounds it, so those with a path are counted apart.
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $base.setup
set unconstrained {}
set bounded {}
foreach line [read_lines $base.setup] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $name]} continue
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && [llength [find_timing_paths -to $pin]]} {
        lappend bounded $name
    } else {
        lappend unconstrained $name
    }
}

# Unused spare flops
# A spare flop group's clock gate has its enable tied low and its test enable
# on scan_en, so in func, where scan_en is held at 0, the group gets no clock
# edge: its flops hold their value and their scan inputs end no timed path.
# Such an endpoint is listed apart if it is a spare flop's input and its
# flop's clock pin has no clock in this mode. Any other unconstrained
# endpoint fails the run below. In shift the groups are clocked and timed.
set unclocked_spares {}
set others {}
foreach name $unconstrained {
    set pin [sta::find_pin $name]
    set unclocked 0
    if {$pin ne "NULL"} {
        set inst [$pin instance]
        if {[regexp {^spare_g\d+_flop\d+$} [get_full_name $inst]]} {
            set clock_pins [get_pins -quiet -of_objects $inst -filter "is_clock"]
            if {[llength $clock_pins] == 1 && [llength [get_property $clock_pins clocks]] == 0} {
                set unclocked 1
            }
        }
    }
    if {$unclocked} { lappend unclocked_spares $name } else { lappend others $name }
}
set unconstrained $others

# Registers without a clock
# check_setup lists an endpoint as unconstrained only where no arrival reaches
# it, so a register whose clock is held off by case analysis, with data
# arriving at its inputs, would not be listed there; only the scan inputs of
# the next flops on its chain would. Every clock pin of a flop, latch or SRAM
# must carry a clock in the mode. An unused spare flop without one, whose D
# is still driven by its group's tie cell, is listed apart; any other, a
# spare flop that a metal-only change uses among them, fails the run below.
proc tied_data_input {clock_pin} {
    set inst [get_cells -of_objects $clock_pin]
    set data [get_pins -quiet -of_objects $inst -filter "lib_pin_name == D"]
    if {[llength $data] != 1} { return 0 }
    set net [get_nets -quiet -of_objects $data]
    if {$net eq ""} { return 0 }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} { return 0 }
    return [string match TIE* [get_property [get_cells -of_objects $drivers] ref_name]]
}
set unclocked_registers {}
set unclocked_spare_flops {}
foreach pin [all_registers -clock_pins] {
    if {[llength [get_property $pin clocks]] == 0} {
        set name [get_full_name $pin]
        if {[regexp {^spare_g\d+_flop\d+/CLK$} $name] && [tied_data_input $pin]} {
            lappend unclocked_spare_flops $name
        } else {
            lappend unclocked_registers $name
        }
    }
}
set register_count [llength [all_registers -clock_pins]]

# Reports
set report [open $base.txt w]
puts $report "Views: [file normalize $view_dir], constraints [file tail $sdc], sequential Liberty from $sequential_dir"
puts $report "Drivers without parasitics: $unannotated with loads, $unloaded without"
puts $report "Unconstrained endpoints: [llength $unconstrained] [join $unconstrained {, }]"
puts $report "Inputs of spare flops that get no clock in this mode: [llength $unclocked_spares] [join $unclocked_spares {, }]"
puts $report "Endpoints bounded by set_max_delay alone: [llength $bounded] [join $bounded {, }]"
puts $report "Clock pins of registers and SRAMs: $register_count"
puts $report "Registers without a clock: [llength $unclocked_registers] [join $unclocked_registers {, }]"
puts $report "Unused spare flops without a clock in this mode: [llength $unclocked_spare_flops] [join $unclocked_spare_flops {, }]"
close $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $base.txt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $base.txt

# Worst slack of each endpoint, as a table
set table [open $base.ends w]
foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 10000000] {
        puts $table [join [list $side [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]] \
            [format %.1f [get_property $end slack]]] \t]
    }
}
close $table

set setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
set hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set summary "nce $mode $corner from the views: setup $setup ps, hold $hold ps, $unannotated loaded drivers\
 without parasitics, [llength $unconstrained] unconstrained endpoints, [llength $unclocked_spares] inputs of unclocked spare flops,\
 [llength $unclocked_registers] of $register_count registers without a clock, [llength $unclocked_spare_flops] unused spare flops without a clock"
set report [open $base.txt a]
puts $report $summary
close $report
puts $summary

# Every endpoint constrained and every register clocked
set faults {}
if {[llength $unconstrained]} {
    lappend faults "unconstrained endpoints: [llength $unconstrained], first [lindex $unconstrained 0]"
}
if {$register_count == 0} {
    lappend faults "no clock pin of a register found"
}
if {[llength $unclocked_registers]} {
    lappend faults "registers without a clock: [llength $unclocked_registers], first [lindex $unclocked_registers 0]"
}
if {[llength $faults]} {
    error "[join $faults {; }] in $mode at $corner ([file tail $base.txt])"
}
