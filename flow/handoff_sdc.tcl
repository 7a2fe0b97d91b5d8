# Hand-off constraints of one mode at one corner, in numbers against the clock ports

set flow_dir $::env(NCE_FLOW)
set platform $::env(PLATFORM_DIR)
set mode $::env(NCE_MODE)
set corner $::env(NCE_CORNER)
set root $::env(NCE_ROOT)
set view_dir $flow_dir/views
set_thread_count $::env(NCE_THREADS)

proc project_path {path} {
    string map [list $::root/ ""] $path
}

# Liberty of this corner alone
# The sequential cells come from the copy whose clock gates OpenSTA times as
# in silicon, which shift mode needs (flow/handoff_liberty.py).
set sequential_dir $::env(NCE_SEQ_LIBERTY)
source $platform/liberty_suppressions.tcl
suppress_message STA 1111
foreach vt {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $sequential_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

set database $flow_dir/final.odb
read_db $database
set spef $view_dir/nce_$corner.spef
if {![file exists $spef]} {
    error "no parasitics at $corner: $spef is missing, so no latency can be measured"
}

# Committed constraints as sign-off reads them
# A reader interpreter runs the file with sign-off's mode variables and keeps
# every SDC command with its source line, its values as evaluated and its
# object queries as written. at_mean_arrival gives the clock and a marker,
# which the port delays below replace by the measured latency.
set constraint_dir [expr {[info exists ::env(NCE_CONSTRAINTS)] ? $::env(NCE_CONSTRAINTS) : "$root/constraints"}]
set committed $constraint_dir/$mode.sdc
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
unset -nocomplain ::env(NCE_NO_DRIVERS)

set records {}
set queries {}

proc record {command line arguments} {
    lappend ::records [list $line $command $arguments]
    return ""
}

proc query {command args} {
    lappend ::queries "\[[list $command {*}$args]\]"
    return "\x01[expr {[llength $::queries] - 1}]"
}

proc mean_arrival_marker {clock} {
    return [list -clock $clock -mean_latency_of $clock]
}

proc signoff_source {file} {
    if {$file ne "/opt/signoff/sdc.tcl"} {
        error "$::committed sources $file, which the hand-off constraints cannot carry"
    }
    return ""
}

set reader [interp create]
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
                 all_inputs all_outputs all_clocks all_registers} {
    $reader alias $command query $command
}
foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
                 set_propagated_clock set_clock_groups set_case_analysis set_logic_zero set_logic_one set_timing_derate
                 set_driving_cell set_input_transition set_load set_input_delay set_output_delay set_max_delay
                 set_min_delay set_false_path set_multicycle_path set_disable_timing set_max_transition
                 set_max_capacitance set_max_fanout set_operating_conditions set_sense set_clock_sense} {
    $reader eval [list proc $command args [format {
        set frame [info frame -1]
        if {![dict exists $frame line]} { error "%s is called from no line of the file" }
        record %s [dict get $frame line] $args
    } $command $command]]
}
$reader alias record record
$reader alias at_mean_arrival mean_arrival_marker
$reader eval {rename source source_file}
$reader alias source signoff_source
$reader eval {proc unknown {args} { error "the hand-off generator does not know the command [lindex $args 0]" }}
$reader eval [list source_file $committed]
interp delete $reader

# Rendering of one command
# Object queries are written as the committed file wrote them. A port delay
# against a mean clock arrival gets that clock's late latency with -max and
# its early latency with -min, added for an input and taken off for an
# output. A delay for both sides becomes one of each.
proc render_argument {argument} {
    if {[regexp {^\x01(\d+)$} $argument -> index]} {
        return [lindex $::queries $index]
    }
    if {[string first \x01 $argument] >= 0} {
        error "an object query is used inside a value ($argument), which the generator cannot write back"
    }
    return [list $argument]
}

proc delay_parts {arguments} {
    set options {}
    set values {}
    set mean_of ""
    for {set i 0} {$i < [llength $arguments]} {incr i} {
        set word [lindex $arguments $i]
        switch -- $word {
            -clock { lappend options -clock [lindex $arguments [incr i]] }
            -mean_latency_of { set mean_of [lindex $arguments [incr i]] }
            -reference_pin { error "a delay against a reference pin needs the block's database: '$arguments'" }
            default {
                if {[string match -* $word] && ![string is double -strict $word]} {
                    lappend options $word
                } else {
                    lappend values $word
                }
            }
        }
    }
    if {[llength $values] != 2} {
        error "cannot read the delay and the objects of '$arguments'"
    }
    return [list $options {*}$values $mean_of]
}

proc delay_sides {options} {
    set sides [lmap side {max min} { if {"-$side" in $options} { set side } else continue }]
    expr {[llength $sides] ? $sides : {max min}}
}

proc render {record latencies} {
    lassign $record line command arguments
    if {$command ni {set_input_delay set_output_delay}} {
        return [join [list $command {*}[lmap argument $arguments { render_argument $argument }]]]
    }
    lassign [delay_parts $arguments] options budget objects mean_of
    if {$mean_of eq ""} {
        return [join [list $command {*}$options $budget [render_argument $objects]]]
    }
    set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
    set lines {}
    foreach side [delay_sides $options] {
        set latency [dict get $latencies $mean_of [expr {$side eq "max" ? "late" : "early"}]]
        set delay [format %.1f [expr "$budget $sign $latency"]]
        set side_options [lsearch -all -inline -not -regexp $options {^-(max|min)$}]
        lappend lines "[join [list $command {*}$side_options -$side $delay [render_argument $objects]]] ;# $budget $sign $latency"
    }
    join $lines \n
}

# Constraints with the delays counted from the clock edge
# They set the clocks, case analysis, derates and loads that the latency is
# measured under. A pattern that matches nothing is only a warning in
# OpenSTA, so each query is checked before its command runs.
set zero {}
foreach record $records {
    if {[lindex $record 1] in {set_input_delay set_output_delay}} {
        set mean_of [lindex [delay_parts [lindex $record 2]] end]
        if {$mean_of ne ""} { dict set zero $mean_of {early 0.0 late 0.0} }
    }
}
foreach record $records {
    foreach argument [lindex $record 2] {
        if {[regexp {^\x01(\d+)$} $argument -> index] && ![llength [uplevel #0 [list subst [lindex $queries $index]]]]} {
            error "[lindex $queries $index] on line [lindex $record 0] of $committed matches nothing"
        }
    }
    foreach text [split [render $record $zero] \n] {
        if {[catch { uplevel #0 [regsub { ;# .*$} $text ""] } message]} {
            error "$committed line [lindex $record 0]: $message"
        }
    }
}

# Clock gates held open by scan_en
# Without the output function that flow/handoff_liberty.py gives the clock
# gates, OpenSTA closes a gate whose enable is 0 even where its test enable
# is 1, and in shift that stops the clock of every SRAM.
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    set name [get_full_name $gate]
    if {[sta::pin_sim_logic_value [get_pins $name/SE]] eq "1"
        && [sta::pin_sim_logic_value [get_pins $name/GCLK]] eq "0"} {
        error "clock gate $name passes no clock though its test enable is 1: $sequential_dir is not the copy that flow/handoff_liberty.py writes"
    }
}

set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef

# Clock latency
# Over the flip-flops that each clock's rising edge triggers, the mean of the
# early and of the late arrival at the clock pin. The SRAM macros are no
# sinks of the tree and are left out. A pin's arrival property is read only
# once a full search has run, or it may read as infinite, so the worst
# slacks are found first. They count the port delays from the clock edge
# and mean nothing here.
report_worst_slack -max > /dev/null
report_worst_slack -min > /dev/null
set latencies {}
set latency_table {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set count 0
    set early_sum 0.0
    set late_sum 0.0
    set earliest ""
    set latest ""
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
        # Only scan_en opens the spare flops' gates, so in func no clock
        # reaches them.
        if {![llength [get_property $pin clocks]] && [string match spare_g* [get_full_name $pin]]} continue
        if {[llength [get_property $pin clocks]] != 1} {
            error "cannot measure the latency of $name: [get_full_name $pin] is reached by [llength [get_property $pin clocks]] clocks"
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
            error "cannot measure the latency of $name: [get_full_name $pin] has no arrival of it ($early, $late)"
        }
        set early [expr {$early - $edge}]
        set late [expr {$late - $edge}]
        set early_sum [expr {$early_sum + $early}]
        set late_sum [expr {$late_sum + $late}]
        set earliest [expr {$earliest eq "" ? $early : min($earliest, $early)}]
        set latest [expr {$latest eq "" ? $late : max($latest, $late)}]
        incr count
    }
    if {$count == 0} {
        error "cannot measure the latency of $name: its rising edge reaches no flip-flop"
    }
    set early [format %.1f [expr {$early_sum / $count}]]
    set late [format %.1f [expr {$late_sum / $count}]]
    set mean [format %.1f [expr {($early_sum + $late_sum) / $count / 2.0}]]
    dict set latencies $name [list early $early late $late mean $mean]
    lappend latency_table [format "#   %-10s %6s %6s %6s %10d %9.1f %7.1f" $name $mean $early $late $count $earliest $latest]
}
foreach name [dict keys $zero] {
    if {![dict exists $latencies $name]} {
        error "$committed counts port delays from $name, which is no clock here"
    }
}

# Budget of every port
# Each port that is no clock source and not constant here needs an input or
# output delay on both sides, or a set_max_delay that bounds it.
proc query_ports {argument} {
    set names {}
    foreach object [uplevel #0 [list subst [render_argument $argument]]] {
        if {[sta::object_type $object] eq "Port"} { lappend names [get_full_name $object] }
    }
    return $names
}

set budget_sides {}
foreach record $records {
    lassign $record line command arguments
    if {$command in {set_input_delay set_output_delay}} {
        lassign [delay_parts $arguments] options budget objects
        foreach port [query_ports $objects] {
            foreach side [delay_sides $options] { dict set budget_sides $port $side 1 }
        }
    } elseif {$command eq "set_max_delay"} {
        foreach key {-from -to} {
            set at [lsearch -exact $arguments $key]
            if {$at < 0} continue
            foreach port [query_ports [lindex $arguments $at+1]] { dict set budget_sides $port bound 1 }
        }
    }
}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set missing {}
set budgeted 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] ni {input output inout}} continue
    if {$name in $clock_ports} continue
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} continue
    if {[dict exists $budget_sides $name bound]
        || [dict exists $budget_sides $name max] && [dict exists $budget_sides $name min]} {
        incr budgeted
        continue
    }
    lappend missing $name
}
if {[llength $missing]} {
    error "no budget in $committed for [llength $missing] ports: [join [lrange $missing 0 19] {, }]"
}

# Hand-off file
set output $view_dir/nce_${mode}_${corner}.sdc
set file [open $output.new w]
puts $file "# Amazonite-NCE $mode mode at $corner, hand-off constraints in ps and fF"
puts $file "# Generated by flow/handoff_sdc.tcl from [project_path $committed] and the routed"
puts $file "# database [project_path $database] with [file tail $spef]. Do not edit."
puts $file "#"
puts $file "# The constraints are those that sign-off times in this mode, with its case"
puts $file "# analysis, drivers and loads. They need no more than the views: final.v,"
puts $file "# nce_$corner.spef and the Liberty of the kit and the SRAM macros at $corner."
puts $file "#"
puts $file "# Each port budget of the specification counts from the mean clock arrival at"
puts $file "# the registers. Here it counts from the clock port, so the latency below is"
puts $file "# added to an input delay and taken off an output delay. Sign-off counts from"
puts $file "# a register at the mean and, with on-chip variation, takes that register's"
puts $file "# late arrival in setup and its early arrival in hold, so -max delays carry the"
puts $file "# late latency and -min delays the early one. The latencies are the means over"
puts $file "# the flip-flops of this database at $corner, and hold for nothing else."
puts $file "#"
puts $file "# OpenSTA reads the kit's sequential cells from the copy that"
puts $file "# flow/handoff_liberty.py writes, with no condition on the clock gates' fall"
puts $file "# arc and a function on their output. With the kit's own files and scan_en"
puts $file "# held at 1, it passes no rising edge through a clock gate, and no edge at"
puts $file "# all through a gate whose enable is also held at 0 (the SRAM gates in shift)."
puts $file "#"
puts $file "#   clock        mean  early   late  flip-flops  earliest  latest"
foreach line $latency_table { puts $file $line }

set source_lines [split [read [set handle [open $committed]]] \n]
close $handle
set title_end [lsearch -exact $source_lines ""]
set last_clock [lindex [lsearch -all -index 1 $records create_clock] end]
set last_derate [lindex [lsearch -all -index 1 $records set_timing_derate] end]
set next_line [expr {$title_end + 1}]
set blank 1

proc copy_comments {file lines from to} {
    for {set i $from} {$i < $to} {incr i} {
        set text [string trim [lindex $lines $i]]
        if {$text eq ""} {
            if {!$::blank} { puts $file "" }
            set ::blank 1
        } elseif {[string index $text 0] eq "#"} {
            puts $file $text
            set ::blank 0
        }
    }
}

puts $file ""
set index 0
foreach record $records {
    set line [lindex $record 0]
    copy_comments $file $source_lines $next_line [expr {$line - 1}]
    set next_line [expr {max($next_line, $line)}]
    puts $file [render $record $latencies]
    set blank 0
    if {$index == $last_clock} {
        puts $file "# The views hold the routed clock tree"
        puts $file "set_propagated_clock \[all_clocks\]"
    }
    if {$index == $last_derate} {
        puts $file "set_operating_conditions -analysis_type on_chip_variation"
    }
    incr index
}
copy_comments $file $source_lines $next_line [llength $source_lines]
close $file
file rename -force $output.new $output

set summary [lmap {name values} $latencies { format "%s %s/%s ps" $name [dict get $values early] [dict get $values late] }]
puts "nce $mode $corner: early/late latency [join $summary {, }]; $budgeted ports budgeted; [project_path $output]"
