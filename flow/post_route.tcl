# Setup repair on the routed database, with extracted parasitics

source [file join [file dirname [info script]] common.tcl]
read_db $flow_dir/detail_route.odb
setup_design
set ::clock_tree_built 1

# Functional mode as sign-off sees it, with scan_en and scan_in held at 0
set ::env(SIGNOFF_MODE) 1
read_constraints
set_propagated_clock [all_clocks]

# Parasitics
# The same rules and extraction as in the finish stage, so the slack here is
# the one that the final timing reports. They come from a session of its own.
foreach corner {ss ff} {
    read_spef -corner $corner $flow_dir/post_route.spef
}
report_parasitic_annotation
report_timing_summary post_route_before_repair

proc worst_slacks {} {
    list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]
}
set slvt_cells 0
set logic_cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || [[$inst getMaster] isBlock]} continue
    incr logic_cells
    if {[string match *_ASAP7_75t_SL $master]} { incr slvt_cells }
}

# Vt repair
# Routing and estimates put wire capacitance below the extraction's, so the
# slack that reaches this stage is short of the margin that the kit update
# needs. The three Vt of a cell share one layout, so a cell swapped to SLVT
# keeps its wires and the extraction stays exact. Each round swaps the
# slowest LVT or RVT cell of the worst setup path, and takes the swap back if
# it costs hold at FF below the hold floor.
# A pin of the clock network, register clock pins included
proc in_clock_network {pin} {
    expr {[get_property $pin is_register_clock] || [llength [get_property $pin clocks]] > 0}
}
proc stage_delay {pin previous} {
    set latest {}
    foreach point [list $pin $previous] {
        set arrival -1e30
        foreach vertex [$point vertices] {
            set path [sta::vertex_worst_arrival_path $vertex max]
            if {$path ne "NULL"} { set arrival [expr {max($arrival, [$path arrival])}] }
        }
        lappend latest $arrival
    }
    expr {abs([lindex $latest 0] - [lindex $latest 1])}
}

# Clock balance by Vt
# The clock tree stage balances core_clk on placement estimates, which do not
# hold at the leaf level: run r11-1's extraction read 78.5 ps of skew at SS,
# where the tree stage had read 58.5 ps, with a few outliers at both ends (an
# SRAM clock pin fed over a long wire, and leaf groups of the array's carry
# gates). Here the tree is balanced on the extracted parasitics by the Vt of
# its own cells, which share one layout, so no wire changes: the cell next to
# the latest sink goes to a faster Vt, the cell next to the earliest to a
# slower one, one cell a round and nearest the sink first, and a swap stands
# only if it narrows the spread of the late arrivals at SS over the register
# and SRAM clock pins, as the targets measure it, without taking setup or
# hold under their floors. Rounds end at the goals of settings.tcl.
proc clock_cell_input {inst} {
    $inst findITerm [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "CLK" : "A"}]
}
# The clock cells above a sink, nearest first
proc clock_chain {pin} {
    set chain {}
    set net [[sta::sta_to_db_pin $pin] getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} break
        lappend chain $inst
        set input [clock_cell_input $inst]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return $chain
}
proc vt_twin {master step} {
    if {![regexp {^(.+)_ASAP7_75t_(SL|L|R)$} $master -> base vt]} { return "" }
    set order {R L SL}
    set index [expr {[lsearch $order $vt] + $step}]
    if {$index < 0 || $index >= [llength $order]} { return "" }
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_[lindex $order $index]]
    expr {$twin eq "NULL" ? "" : $twin}
}
set clock_sinks [concat [all_registers -clock core_clk -clock_pins] [get_pins -hierarchical */u_sram/clk]]
# The spare flops' gates are closed in function, so they have no arrival
# here. They stay in the targets' skew, which is measured with scan_en free.
set clock_sinks [lmap pin $clock_sinks {
    if {[string match spare_g* [get_full_name $pin]]} continue
    set pin
}]
proc clock_spread {} {
    set arrivals [lmap pin $::clock_sinks { get_property $pin arrival_max_rise }]
    set sorted [lsort -real -indices $arrivals]
    set first [lindex $sorted 0]
    set last [lindex $sorted end]
    list [lindex $arrivals $first] [lindex $arrivals $last] [lindex $::clock_sinks $first] [lindex $::clock_sinks $last] \
        [lindex $arrivals [lindex $sorted [expr {[llength $sorted] / 2}]]]
}
lassign [worst_slacks] setup_slack hold_slack
set clock_setup_floor [expr {min($setup_slack, $post_route_setup_ps)}]
set clock_hold_floor [expr {min($hold_slack, $post_route_hold_floor_ps)}]
lassign [clock_spread] early late early_pin late_pin median
set clock_report [open $report_dir/post_route.clock_swaps.txt w]
puts $clock_report [format "before: core_clk at SS %.1f to %.1f ps, skew %.1f ps, median %.1f ps; setup %.1f ps, hold %.1f ps" \
    $early $late [expr {$late - $early}] $median $setup_slack $hold_slack]
set stuck {}
set clock_swaps 0
# One swap on a cell of the chain above the given end's sink
proc clock_swap {side} {
    upvar #0 early early late late early_pin early_pin late_pin late_pin median median
    set pin [expr {$side eq "late" ? $late_pin : $early_pin}]
    set step [expr {$side eq "late" ? 1 : -1}]
    set skew [expr {$late - $early}]
    foreach inst [lrange [clock_chain $pin] 0 [expr {$::clock_balance_depth - 1}]] {
        set master [$inst getMaster]
        set twin [vt_twin [$master getName] $step]
        if {$twin eq ""} continue
        $inst swapMaster $twin
        lassign [clock_spread] new_early new_late new_early_pin new_late_pin new_median
        lassign [worst_slacks] new_setup new_hold
        if {$new_late - $new_early < $skew - 0.05 && $new_late <= max($late, $::clock_insertion_goal_ps)
            && $new_setup >= $::clock_setup_floor && $new_hold >= $::clock_hold_floor} {
            puts $::clock_report [format "%s %s %s %s -> %s: skew %.1f -> %.1f ps, %.1f to %.1f ps, setup %.1f, hold %.1f" \
                $side [get_full_name $pin] [$inst getName] [$master getName] [$twin getName] $skew \
                [expr {$new_late - $new_early}] $new_early $new_late $new_setup $new_hold]
            lassign [list $new_early $new_late $new_early_pin $new_late_pin $new_median] early late early_pin late_pin median
            lassign [list $new_setup $new_hold] ::setup_slack ::hold_slack
            return 1
        }
        $inst swapMaster $master
    }
    return 0
}
# The kit-update ECO keeps the frozen clock tree (the [frozen] table of its
# sign-off), so there the balance reports the tree and swaps nothing: in
# release run rel-5 it swapped two gates, which the frozen check refused.
if {[info exists ::env(NCE_FROZEN)]} {
    set clock_balance_rounds 0
}
for {set round 0} {$round < $clock_balance_rounds} {incr round} {
    if {$late - $early <= $clock_skew_goal_ps && $late <= $clock_insertion_goal_ps} break
    # The end further from the median first, the late end also while
    # insertion is over its goal; the other end when the first cannot move
    if {$late > $clock_insertion_goal_ps || $late - $median >= $median - $early} {
        set sides {late early}
    } else {
        set sides {early late}
    }
    set done 0
    foreach side $sides {
        set name [get_full_name [expr {$side eq "late" ? $late_pin : $early_pin}]]
        if {$name in $stuck} continue
        if {[clock_swap $side]} {
            incr clock_swaps
            set done 1
            break
        }
        lappend stuck $name
        puts $clock_report "$side $name: no swap narrows the spread"
    }
    if {!$done} break
}
puts $clock_report [format "after: core_clk at SS %.1f to %.1f ps, skew %.1f ps, median %.1f ps; setup %.1f ps, hold %.1f ps; %d swaps" \
    $early $late [expr {$late - $early}] $median $setup_slack $hold_slack $clock_swaps]
close $clock_report
puts [format "Clock balance by Vt: %d swaps, core_clk skew %.1f ps, insertion %.1f ps at SS" $clock_swaps [expr {$late - $early}] $late]

lassign [worst_slacks] setup_slack hold_slack
set hold_floor [expr {min($hold_slack, $post_route_hold_floor_ps)}]
set swaps {}
set refused {}
for {set round 0} {$round < $post_route_max_swaps} {incr round} {
    if {$setup_slack >= $post_route_setup_ps} break
    if {$slvt_cells >= $post_route_max_slvt * $logic_cells} {
        puts "Vt repair stops at the SLVT ceiling"
        break
    }
    set worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
    set slowest {}
    set slowest_delay 0
    set previous {}
    foreach pin [[$worst path] pins] {
        if {[in_clock_network $pin]} {
            set previous {}
            continue
        }
        if {$previous ne "" && ![$pin is_top_level_port] && ![$previous is_top_level_port]
            && [$pin instance] eq [$previous instance]} {
            set inst [sta::sta_to_db_inst [$pin instance]]
            set master [[$inst getMaster] getName]
            if {[regexp {^(.+)_ASAP7_75t_(L|R)$} $master -> base] && ![regexp {^(DFF|SDF|DLL|ICG)} $master]
                && [[ord::get_db] findMaster ${base}_ASAP7_75t_SL] ne "NULL"
                && [$inst getName] ni $refused} {
                set delay [stage_delay $pin $previous]
                if {$delay > $slowest_delay} {
                    set slowest $inst
                    set slowest_delay $delay
                }
            }
        }
        set previous $pin
    }
    if {$slowest eq ""} {
        puts "Vt repair: no LVT or RVT cell left on the worst path"
        break
    }
    set master [$slowest getMaster]
    regexp {^(.+)_ASAP7_75t_(L|R)$} [$master getName] -> base
    $slowest swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    lassign [worst_slacks] new_setup new_hold
    if {$new_hold < $hold_floor} {
        $slowest swapMaster $master
        lappend refused [$slowest getName]
        continue
    }
    lappend swaps [format "%s %s %.1f" [$slowest getName] [$master getName] [sta::time_sta_ui $slowest_delay]]
    set setup_slack $new_setup
    set hold_slack $new_hold
    incr slvt_cells
}
puts [format "Vt repair: %d cells to SLVT, %d refused for hold, setup %.1f ps, hold %.1f ps, SLVT %.1f%%" \
    [llength $swaps] [llength $refused] $setup_slack $hold_slack [expr {100.0 * $slvt_cells / $logic_cells}]]
set report [open $report_dir/post_route.vt_swaps.txt w]
puts $report [join $swaps \n]
close $report

# Hold repair by Vt
# Extraction also moves hold, and a buffer would need new wires, so a cell on
# the worst hold path goes to a slower Vt of the same layout (SLVT to LVT, LVT
# to RVT). A swap stands only if it raises that path's slack and keeps setup
# at SS at or above the margin. An endpoint with no such cell is left. Cells
# named in `barred` are not swapped.
proc slower_twin {master} {
    if {[regexp {^(DLL|ICG)} $master] || ![regexp {^(.+)_ASAP7_75t_(SL|L)$} $master -> base vt]} { return "" }
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_[expr {$vt eq "SL" ? "L" : "R"}]]
    expr {$twin eq "NULL" ? "" : $twin}
}
set post_route_hold_ps 5
proc repair_hold_by_vt {mode setup_floor barred} {
    set hold_swaps {}
    set left {}
    for {set round 0} {$round < $::post_route_max_swaps} {incr round} {
        set worst {}
        foreach path [find_timing_paths -path_delay min -group_path_count 50 -sort_by_slack] {
            if {[sta::time_sta_ui [$path slack]] >= $::post_route_hold_ps} break
            if {[get_full_name [$path pin]] ni $left} {
                set worst $path
                break
            }
        }
        if {$worst eq ""} break
        set endpoint [get_full_name [$worst pin]]
        set before [sta::time_sta_ui [$worst slack]]
        set fixed 0
        # OpenSTA lists a path's pins from the endpoint back to the start, so
        # the walk meets the endpoint's nearest cell first, and then the
        # launching register and its clock tree, whose buffers are not the
        # data path's to slow down.
        foreach pin [[$worst path] pins] {
            if {[in_clock_network $pin]} break
            if {[$pin is_top_level_port]} continue
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {[dict exists $barred [$inst getName]]} continue
            set master [$inst getMaster]
            set twin [slower_twin [$master getName]]
            if {$twin eq "" || [get_property $pin direction] ne "output"} continue
            $inst swapMaster $twin
            set after [get_property [get_pins $endpoint] slack_min]
            set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
            if {$after > $before && $setup >= $setup_floor} {
                lappend hold_swaps [format "%s %s %s %s %.1f %.1f" $mode $endpoint [$inst getName] [$master getName] $before $after]
                set fixed 1
                break
            }
            $inst swapMaster $master
        }
        if {!$fixed} { lappend left $endpoint }
    }
    lassign [worst_slacks] setup_slack hold_slack
    puts [format "Hold repair by Vt in %s: %d swaps, %d endpoints left, setup %.1f ps, hold %.1f ps" \
        $mode [llength $hold_swaps] [llength $left] $setup_slack $hold_slack]
    set report [open $::report_dir/post_route.hold_swaps.$mode.txt w]
    puts $report [join $hold_swaps \n]
    puts $report "left: [join $left {, }]"
    close $report
}
set setup_floor [expr {min($setup_slack, $post_route_setup_ps)}]
repair_hold_by_vt func $setup_floor {}

# Hold repair by Vt in shift
# The same repair with the shift constraints. A slower Vt only lengthens its
# paths, so func hold cannot get worse, but func setup can: cells with less
# than the setup floor plus the largest Vt step (25 ps) of func setup slack
# at an output are barred from the shift swaps, and func is timed again at
# the end.
set func_step_ps 25
set barred [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set pin [sta::find_pin [$iterm getName]]
        if {$pin eq "NULL" || $pin eq ""} continue
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < $setup_floor + $func_step_ps} {
            dict set barred [$inst getName] 1
            break
        }
    }
}
puts "cells barred from shift swaps for func setup: [dict size $barred]"
report_timing_summary post_route_func

proc read_mode {mode} {
    sta::clear_sta
    set ::clock_arrival::referenced {}
    tee -variable mode_log [list read_sdc $::env(NCE_ROOT)/constraints/$mode.sdc]
    set unmatched [regexp -all -inline -line {^.*not found.*$} $mode_log]
    if {[llength $unmatched]} {
        error "$mode constraints match nothing: [join $unmatched {; }]"
    }
    set_propagated_clock [all_clocks]
    # A clock gate with SE held at 1 passes no edge in OpenSTA, which would
    # leave every gated register untimed in shift: scan_en is left free.
    if {$mode eq "shift"} {
        unset_case_analysis [get_ports scan_en]
    }
    foreach corner {ss ff} {
        read_spef -corner $corner $::flow_dir/post_route.spef
    }
}
read_mode shift
report_timing_summary post_route_shift_before_repair
lassign [worst_slacks] shift_setup shift_hold
repair_hold_by_vt shift [expr {min($shift_setup, 0)}] $barred
report_timing_summary post_route_shift

read_mode func
lassign [worst_slacks] setup_slack hold_slack
puts [format "func after the shift repair: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
repair_hold_by_vt func_again $setup_floor {}
lassign [worst_slacks] setup_slack hold_slack
if {$setup_slack < $setup_floor - 0.05} {
    error [format "the shift repair took func setup from %.1f to %.1f ps" $setup_floor $setup_slack]
}

# Slew repair by Vt
# Routing can leave a long wire behind a weak driver over the slew limit
# (three pins in u_mem at 321 to 339 ps in trial r12-1). Each such pin's
# driver goes to the next faster Vt, which moves no wire, as long as hold
# stays above its floor.
lassign [worst_slacks] setup_slack hold_slack
set hold_floor [expr {min($hold_slack, $post_route_hold_floor_ps)}]
set slew_swaps {}
for {set round 0} {$round < 4} {incr round} {
    tee -quiet -variable slew_log {report_check_types -max_slew -violators}
    set drivers {}
    foreach line [split $slew_log \n] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set inst [sta::sta_to_db_inst [$driver instance]]
            if {$inst ni $drivers} { lappend drivers $inst }
        }
    }
    if {![llength $drivers]} break
    set swapped 0
    foreach inst $drivers {
        set master [$inst getMaster]
        set twin [vt_twin [$master getName] 1]
        if {$twin eq ""} continue
        $inst swapMaster $twin
        lassign [worst_slacks] new_setup new_hold
        if {$new_hold < $hold_floor} {
            $inst swapMaster $master
            continue
        }
        lappend slew_swaps "[$inst getName] [$master getName] [$twin getName]"
        incr swapped
    }
    if {!$swapped} break
}
puts "Slew repair by Vt: [llength $slew_swaps] swaps"
set report [open $report_dir/post_route.slew_swaps.txt w]
puts $report [join $slew_swaps \n]
close $report

report_timing_summary post_route
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/post_route.electrical.txt
check_placement -verbose
write_db $flow_dir/post_route.odb
