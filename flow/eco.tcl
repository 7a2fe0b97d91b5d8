# Kit-update ECO on the frozen database

source [file join [file dirname [info script]] common.tcl]
set frozen_dir $::env(NCE_FROZEN)
read_db $frozen_dir/final.odb
setup_design
set ::clock_tree_built 1
# Func as sign-off reads it, with scan_en and scan_in held at 0: the shift
# paths are repaired below in shift itself.
set ::env(SIGNOFF_MODE) 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Frozen state
# Masters, places and net connections of the frozen layout, so that the cells
# and nets that the ECO touches can be found afterwards. Fill is left out,
# since it is removed for the repair and placed again by the finish stage.
proc is_fill {inst} {
    string match CORE_SPACER* [[$inst getMaster] getType]
}
set frozen_cells [dict create]
foreach inst [$block getInsts] {
    if {[is_fill $inst]} continue
    dict set frozen_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { $iterm getName }]
}
set frozen_nets [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set frozen_nets [$net getName] [net_pins $net]
}

# Banned cells
# A banned cell takes the smallest usable drive of its own function and Vt.
# Gates that the kit has below x1 only (AOI333, HB1, MAJI and the like) have
# no such twin and need a netlist patch, so the stage stops on them.
set banned {}
set list_file [open $::env(NCE_BANNED_CELLS)]
foreach line [split [read $list_file] \n] {
    if {$line ne "" && ![string match "#*" $line]} { lappend banned $line }
}
close $list_file
if {![llength $banned]} {
    error "no banned cells in $::env(NCE_BANNED_CELLS)"
}
set banned_instances [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $banned} continue
    set inst
}]
puts "banned instances in the frozen netlist: [llength $banned_instances]"

set drive_pattern {^(.+?)x(\d*)(?:p(\d+))?_ASAP7_75t_(L|R|SL)$}
foreach inst $banned_instances {
    set name [[$inst getMaster] getName]
    regexp $drive_pattern $name -> function whole fraction vt
    set twin {}
    set twin_drive {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set candidate [$master getName]
            if {$candidate in $banned || ![regexp $drive_pattern $candidate -> other whole fraction other_vt]} continue
            if {$other ne $function || $other_vt ne $vt} continue
            set drive [expr {($whole eq "" ? 0 : [scan $whole %d]) + ($fraction eq "" ? 0 : "0.$fraction")}]
            if {$drive >= 1 && ($twin eq "" || $drive < $twin_drive)} {
                set twin $candidate
                set twin_drive $drive
            }
        }
    }
    if {$twin eq ""} {
        error "[$inst getName] is a $name, which has no usable drive of its function"
    }
    replace_cell [$inst getName] $twin
    puts "replaced [$inst getName]: $name by $twin"
}

# Parasitics with the updated rules
# Extraction rewrites every signal wire in its own order and drops the
# router's patches, and the router misreads wires in that order (a via chain
# in one path lands on the wrong layers), so the frozen wires are copied
# aside first and put back once the SPEF is written. Without this the
# untouched nets read as hundreds of thousands of violations in the route.
set frozen_wires {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set copy [odb::dbWire_create $block]
    $copy append [$net getWire]
    lappend frozen_wires $net $copy
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/frozen.spef
foreach {net copy} $frozen_wires {
    odb::dbWire_destroy [$net getWire]
    $copy attach $net
}
unset frozen_wires
foreach corner {ss ff} {
    read_spef -corner $corner $flow_dir/frozen.spef
}
proc report_slack {step} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts "$step: setup slack [format %.1f $setup] ps, hold slack [format %.1f $hold] ps"
}
report_slack "frozen database, updated extraction"

# Slack before repair
# check_eco takes the kit update's cost as the frozen design's setup slack at
# sign-off less this figure.
set slack_report [open $report_dir/eco_frozen_slack.txt w]
puts $slack_report "setup slack on the frozen database with the updated extraction, before repair:\
 [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
close $slack_report

report_timing_summary eco_before_repair
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_before_repair.electrical.txt

# Setup repair by Vt, on the extracted parasitics
# The three Vt of a cell share one layout, so a cell swapped to SLVT keeps
# every wire and the extraction stays exact. Each round swaps the slowest
# LVT or RVT cell of the worst path. This runs before the incremental global
# route starts, since from then on any change sends the timer over to
# estimates for every net.
proc late_arrival {pin} {
    set latest -1e30
    foreach vertex [$pin vertices] {
        set path [sta::vertex_worst_arrival_path $vertex max]
        if {$path ne "NULL"} { set latest [expr {max($latest, [$path arrival])}] }
    }
    return $latest
}
set vt_margin_ps 15
set vt_swaps {}
for {set round 0} {$round < 200} {incr round} {
    set worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
    if {[sta::time_sta_ui [$worst slack]] >= $vt_margin_ps} break
    set slowest {}
    set slowest_delay 0
    set previous {}
    foreach pin [[$worst path] pins] {
        # The launching register's clock tree is not the data path's to swap.
        if {[get_property $pin is_register_clock] || [llength [get_property $pin clocks]] > 0} {
            set previous {}
            continue
        }
        if {$previous ne "" && ![$pin is_top_level_port] && ![$previous is_top_level_port]
            && [$pin instance] eq [$previous instance]} {
            set inst [sta::sta_to_db_inst [$pin instance]]
            set master [[$inst getMaster] getName]
            set delay [expr {abs([late_arrival $pin] - [late_arrival $previous])}]
            if {![regexp {^(DFF|SDF|DLL|ICG)} $master] && [regexp {^(.+)_ASAP7_75t_(L|R)$} $master -> base]
                && [[ord::get_db] findMaster ${base}_ASAP7_75t_SL] ne "NULL"
                && "${base}_ASAP7_75t_SL" ni $banned && $delay > $slowest_delay} {
                set slowest $inst
                set slowest_delay $delay
                set twin ${base}_ASAP7_75t_SL
            }
        }
        set previous $pin
    }
    if {$slowest eq ""} break
    lappend vt_swaps "[$slowest getName] [[$slowest getMaster] getName] [format %.1f [sta::time_sta_ui $slowest_delay]]"
    $slowest swapMaster [[ord::get_db] findMaster $twin]
    report_slack "Vt round $round"
}
puts "Vt swaps to SLVT: [llength $vt_swaps]"
set vt_report [open $report_dir/eco_vt_swaps.txt w]
puts $vt_report [join $vt_swaps \n]
close $vt_report
report_slack "after Vt swaps"
report_checks -path_delay max -group_path_count 10 -format end -digits 1 > $report_dir/eco_after_vt.timing.txt

remove_fillers
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
if {![grt::have_routes]} {
    error "the frozen database holds no global route"
}
global_route -start_incremental

# Port buffers
# buffer_ports leaves out inputs under case analysis, and the stitch stage
# joined some scan inputs to their first flop after the port buffers were
# placed. Each input whose net reaches a cell other than a buffer gets one at
# its pin (scan_mode, scan_in[0], [5] and [7] in the frozen design). Without
# a name insert_buffer crashes, so names are given.
set port_buffer BUFx2_ASAP7_75t_L
set unit [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
    set loads [lmap iterm [[$bterm getNet] getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
        set iterm
    }]
    if {![llength $loads]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell $port_buffer -location [list $x $y] \
        -buffer_name eco_port_buffer -net_name eco_port_net
    puts "port buffer at [$bterm getName] ([format %.2f $x], [format %.2f $y]) for [llength $loads] loads"
}

# Slew, capacitance and hold repair
# These add nets, whose parasitics come from the incremental global route.
# repair_design leaves a net under case analysis alone, so the cases of
# scan_mode, and in func as sign-off reads it of scan_en and scan_in, are
# lifted for this repair. eco-3b lifted only scan_mode and left 13 SE pins of
# clock gate copies on scan_en branches at up to 325 ps against the 320 ps
# limit. With no margin the first trial left pins of scan_mode and of two
# array nets at 335 to 375 ps; the margins are the flow's at global route.
# The larger SDFH drives are freed for it: a trial left a lane 8 flop
# (SDFHx1) driving 46 um to a repeater at 335 ps.
source [file join [file dirname [info script]] electrical.tcl]
repair_electrical {scan_mode scan_en scan_in[*]}
set eco_hold_margin_ps 5
set eco_setup_margin_ps 15
repair_timing -hold -hold_margin $eco_hold_margin_ps
report_slack "after repair_design and hold repair, estimated"

# Hold in shift
# The same hold repair with the shift constraints, and func read back after
# with its hold repaired again if shift's buffers upset it. scan_en is left
# free in shift, since a clock gate whose SE is held at 1 passes no edge in
# OpenSTA and would leave every gated register untimed.
foreach mode {shift func} {
    sta::clear_sta
    set ::clock_arrival::referenced {}
    tee -variable mode_log [list read_sdc $::env(NCE_ROOT)/constraints/$mode.sdc]
    set unmatched [regexp -all -inline -line {^.*not found.*$} $mode_log]
    if {[llength $unmatched]} {
        error "$mode constraints match nothing: [join $unmatched {; }]"
    }
    set_propagated_clock [all_clocks]
    if {$mode eq "shift"} {
        unset_case_analysis [get_ports scan_en]
    }
    estimate_parasitics -global_routing
    report_slack "$mode before its hold repair, estimated"
    # Shift's buffers can load func paths, so func setup is repaired again
    # where the estimate falls below the margin. On rel-2b's final database
    # the estimate read the worst func path 22 ps below its extraction.
    if {$mode eq "func"} {
        repair_timing -setup -setup_margin $eco_setup_margin_ps
    }
    repair_timing -hold -hold_margin $eco_hold_margin_ps
    report_slack "$mode after its hold repair, estimated"
}

# Placement of the changes
# Cells that kept their place and footprint are locked, so only new and
# resized cells move. Fixed and firm cells (macros, taps) keep their status.
# The three Vt of a cell share one layout, so a Vt swap keeps its wires.
proc footprint {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {}
}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $frozen_cells $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    lassign [dict get $frozen_cells $name] master location
    if {[footprint [[$inst getMaster] getName]] eq [footprint $master] && [$inst getLocation] eq $location} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Changed cells and nets
set added 0
set resized 0
set swapped 0
set moved 0
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $frozen_cells $name]} {
        incr added
    } else {
        lassign [dict get $frozen_cells $name] frozen_master location orient
        set same_place [expr {[$inst getLocation] eq $location && [$inst getOrient] eq $orient}]
        if {!$same_place} { incr moved }
        if {$master ne $frozen_master} {
            if {[footprint $master] eq [footprint $frozen_master]} { incr swapped } else { incr resized }
        }
        if {$same_place && [footprint $master] eq [footprint $frozen_master]} continue
    }
    # A new, resized or moved cell has its pin shapes elsewhere.
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
set removed [expr {[dict size $frozen_cells] - ([llength [$block getInsts]] - $added)}]

# Nets whose pins changed
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $frozen_nets $name] || [dict get $frozen_nets $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
set unwired 0
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unwired
    }
}
puts "eco cells: $added added, $removed removed, $resized resized, $swapped Vt swapped, $moved moved;\
 [dict size $touched] nets touched, $unwired wires removed"
set summary [open $report_dir/eco_changes.txt w]
puts $summary "banned [llength $banned_instances]"
puts $summary "added $added\nremoved $removed\nresized $resized\nswapped $swapped\nmoved $moved"
puts $summary "nets [dict size $touched]\nunwired $unwired"
close $summary

# Incremental global route
tee -variable route_log {global_route -end_incremental -allow_congestion -verbose}
set total [regexp -all -inline -line {^Total\s.*$} $route_log]
if {![llength $total] || [lindex [lindex $total end] end] > 0} {
    write_db $flow_dir/eco-failed.odb
    error "incremental global route overflows: [lindex $total end]"
}

# Only scan_en opens the spare flops' gates, so with scan_en held at 0 their
# inputs have no clock. The check runs with scan_en free, as the flow's own
# stages time func.
unset_case_analysis [get_ports scan_en]
check_constraints
set_case_analysis 0 [get_ports scan_en]
check_supplies
report_timing_summary eco_after_repair
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_after_repair.electrical.txt

write_db $flow_dir/repair.odb
