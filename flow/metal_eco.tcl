# Metal-only ECO on spare cells of the kit-update ECO's database

source [file join [file dirname [info script]] common.tcl]
read_db $::env(NCE_METAL_START)
setup_design
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# Start state
# Every cell keeps its master and place, fill included, so they are taken
# here and compared before the database is written.
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Spares
# Gate clusters spare_c<k>_<type><n> with their inputs on the tie net
# spare_c<k>_lo, and flop groups spare_g<j>_flop<i> clocked through
# spare_g<j>_gate, whose enable is on scan_en and test enable on spare_g<j>_lo.
proc tie_net {net} {
    expr {$net ne "NULL" && [regexp {^spare_[cg]\d+_lo$} [$net getName]]}
}
proc is_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && ![regexp {^spare_g\d+_flop\d+$} [$inst getName]]} { return 0 }
        } elseif {[[$iterm getMTerm] getName] ni {SI SE CLK} && $net ne "NULL" && ![tie_net $net]} {
            return 0
        }
    }
    return 1
}
set spares [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_c\d+_(inv|buf|nand|nor|and|or|ao|oa|xor|mux)\d+$} [$inst getName]  -> type]
        || [regexp {^spare_g\d+_(flop)\d+$} [$inst getName] -> type]} {
        if {[is_free $inst]} { dict lappend spares $type $inst }
    }
}
dict for {type list} $spares {
    puts "free spares: $type [llength $list]"
}
if {![dict size $spares]} {
    error "the start database holds no free spare cells"
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
# Nearest free spare of a type to a point, taken off the free list
proc take_spare {type point} {
    if {![dict exists $::spares $type] || ![llength [dict get $::spares $type]]} {
        error "no free spare of type $type"
    }
    lassign $point x y
    set best {}
    set best_distance {}
    foreach inst [dict get $::spares $type] {
        lassign [center $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    dict set ::spares $type [lsearch -all -inline -not -exact [dict get $::spares $type] $best]
    return $best
}

# Incremental global route
# Fill stays in place, since it belongs to the base layers.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
if {![grt::have_routes]} {
    error "the start database holds no global route"
}
global_route -start_incremental

# Connections
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} { dict set ::touched [$net getName] $net }
}
proc reconnect {iterm net} {
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}
proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} { error "net $name exists already" }
    touch $net
    return $net
}
# A source is an earlier entry of the map, a net, or INSTANCE/PIN for the net on that pin.
# The database keeps a bracket that is not a bus index behind a backslash, as
# in u_regs/answer_rdata\[0\], while the netlists and the map write it plainly.
proc find_object {kind name} {
    set object [$::block find$kind $name]
    if {$object eq "NULL"} {
        set object [$::block find$kind [string map {[ \\[ ] \\]} $name]]
    }
    return $object
}
set outputs [dict create]
proc source_net {text} {
    if {[dict exists $::outputs $text]} { return [dict get $::outputs $text] }
    set net [find_object Net $text]
    if {$net ne "NULL"} { return $net }
    set slash [string last / $text]
    set inst [find_object Inst [string range $text 0 [expr {$slash - 1}]]]
    if {$slash > 0 && $inst ne "NULL"} {
        set iterm [$inst findITerm [string range $text [expr {$slash + 1}] end]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    error "map source $text is no entry, net or connected pin of the database"
}
proc load_pin {text} {
    set slash [string last / $text]
    set inst [find_object Inst [string range $text 0 [expr {$slash - 1}]]]
    if {$slash <= 0 || $inst eq "NULL" || [$inst findITerm [string range $text [expr {$slash + 1}] end]] eq "NULL"} {
        error "map pin $text is not in the database"
    }
    $inst findITerm [string range $text [expr {$slash + 1}] end]
}
proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [center [$iterm getInst]] }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return {}
}

# Map
# One entry a line: NAME TYPE PIN=SOURCE ..., or "move INSTANCE/PIN SOURCE",
# which takes a load pin off its net onto the source.
set entries {}
set moves {}
set map_file [open $::env(NCE_METAL_MAP)]
set line_number 0
foreach line [split [read $map_file] \n] {
    incr line_number
    set words [regexp -all -inline {\S+} [regsub {#.*$} $line {}]]
    if {![llength $words]} continue
    if {[lindex $words 0] eq "move"} {
        if {[llength $words] != 3} { error "map line $line_number: move INSTANCE/PIN SOURCE" }
        lappend entries [list move {*}[lrange $words 1 end]]
        lappend moves [lindex $words 2] [lindex $words 1]
        continue
    }
    lassign $words name type
    set pins {}
    foreach word [lrange $words 2 end] {
        if {![regexp {^([A-Z][A-Z0-9]*)=(\S+)$} $word -> pin source]} {
            error "map line $line_number: $word is not PIN=SOURCE"
        }
        lappend pins $pin $source
    }
    if {$type ni {inv buf nand nor and or ao oa xor mux flop}} {
        error "map line $line_number: no spare type $type"
    }
    lappend entries [list gate $name $type $pins]
}
close $map_file

# Places
# Each function goes to the spare nearest to the pins that it joins: the
# load pins moved onto it, the entries that it feeds or reads, and for a net
# of the database, that net's pin nearest to the rest. A few rounds settle
# entries that only join other entries.
proc centroid {points} {
    if {![llength $points]} { return {} }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    list $x $y
}
proc nearest_pin {net point} {
    if {![llength $point]} { return [driver_point $net] }
    lassign $point x y
    set best {}
    foreach iterm [$net getITerms] {
        lassign [center [$iterm getInst]] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $px $py] }
    }
    if {$best eq ""} { return [driver_point $net] }
    lrange $best 1 2
}
set targets [dict create]
set links [dict create]
foreach entry $entries {
    if {[lindex $entry 0] eq "move"} continue
    lassign $entry - name type pins
    dict set targets $name {}
    foreach {pin source} $pins {
        if {[dict exists $targets $source]} {
            dict lappend links $name $source
            dict lappend links $source $name
        }
    }
}
for {set round 0} {$round < 4} {incr round} {
    foreach entry $entries {
        if {[lindex $entry 0] eq "move"} continue
        lassign $entry - name type pins
        set points {}
        foreach {source pin_name} $moves {
            if {$source eq $name} { lappend points [center [[load_pin $pin_name] getInst]] }
        }
        if {[dict exists $links $name]} {
            foreach other [dict get $links $name] {
                if {[llength [dict get $targets $other]]} { lappend points [dict get $targets $other] }
            }
        }
        set known [centroid $points]
        foreach {pin source} $pins {
            if {[dict exists $targets $source]} continue
            set point [nearest_pin [source_net $source] $known]
            if {[llength $point]} { lappend points $point }
        }
        dict set targets $name [centroid $points]
    }
}
dict for {name point} $targets {
    if {![llength $point]} { error "map entry $name joins no placed pin" }
}

set report [open $report_dir/metal_eco.spares.txt w]
foreach entry $entries {
    if {[lindex $entry 0] eq "move"} {
        lassign $entry - pin_name source
        set iterm [load_pin $pin_name]
        set old [$iterm getNet]
        reconnect $iterm [source_net $source]
        puts $report "move $pin_name [expr {$old eq "NULL" ? "open" : [$old getName]}] -> [[$iterm getNet] getName]"
        continue
    }
    lassign $entry - name type pins

    lassign [dict get $targets $name] x y
    set spare [take_spare $type [list $x $y]]

    if {$type eq "flop"} {
        # The flop keeps its scan connections, and its QN net gains the loads.
        regexp {^spare_g(\d+)_} [$spare getName] -> group
        set gate [$block findInst spare_g${group}_gate]
        if {$gate eq "NULL"} { error "no clock gate spare_g${group}_gate for [$spare getName]" }
        foreach {pin source} $pins {
            set net [source_net $source]
            if {$pin eq "ENA"} {
                # An unused group's gate has scan_en on its enable and its test
                # enable tied low. A used one takes the register's enable, and
                # scan_en moves to the test enable, so the group still shifts.
                set enable [$gate findITerm ENA]
                set test_enable [$gate findITerm SE]
                if {[tie_net [$test_enable getNet]]} {
                    reconnect $test_enable [$enable getNet]
                    reconnect $enable $net
                } elseif {[$enable getNet] ne $net} {
                    error "spare_g${group}_gate has its enable on [[$enable getNet] getName] already"
                }
            } else {
                reconnect [$spare findITerm $pin] $net
            }
        }
        set output [[$spare findITerm QN] getNet]
        if {$output eq "NULL"} {
            set output [new_net eco_$name]
            [$spare findITerm QN] connect $output
        }
        touch $output
    } else {
        foreach {pin source} $pins {
            set iterm [$spare findITerm $pin]
            if {$iterm eq "NULL"} { error "[$spare getName] has no pin $pin" }
            reconnect $iterm [source_net $source]
        }
        foreach iterm [$spare getITerms] {
            if {[$iterm isInputSignal] && [tie_net [$iterm getNet]]} {
                error "map entry $name leaves [$iterm getName] on its tie net"
            }
        }
        set output [new_net eco_$name]
        foreach iterm [$spare getITerms] {
            if {[$iterm isOutputSignal]} { $iterm connect $output }
        }
    }
    dict set outputs $name $output
    lassign [$spare getLocation] sx sy
    puts $report [format "%s %s %s (%.3f, %.3f) -> %s" $name $type [$spare getName] \
        [expr {$sx / 1000.0}] [expr {$sy / 1000.0}] [$output getName]]
}

# Wires of the changed nets
# A tie net that lost pins keeps old branches to them, so it is routed again too.
proc unwire {} {
    dict for {name net} $::touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}
unwire
tee -variable route_log {global_route -end_incremental -allow_congestion -verbose}
set total [regexp -all -inline -line {^Total\s.*$} $route_log]
if {![llength $total] || [lindex [lindex $total end] end] > 0} {
    error "incremental global route overflows: [lindex $total end]"
}

# Hold repair with spare buffers
# Only the endpoints of the changed nets are repaired, each by spare BUFx2
# cells in front of its pin. No cell is resized or swapped in Vt, since that
# would change a base layer.
set metal_hold_margin_ps 10
set metal_hold_buffers 4
proc changed_endpoints {} {
    set pins {}
    dict for {name net} $::touched {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[regexp {^(SDF|DFF|ICG|DLL)} [$master getName]] || [$master isBlock]} {
                lappend pins [$iterm getName]
            }
        }
    }
    lsort -unique $pins
}
proc slack {pin_name kind} {
    set value [get_property [get_pins $pin_name] slack_$kind]
    expr {[string is double -strict $value] ? $value : "INF"}
}
proc hold_slack {pin_name} {
    set value [slack $pin_name min]
    expr {$value eq "INF" ? 1e9 : $value}
}

# The constraints are read again, since the spare gate's enable is no longer tied.
sta::clear_sta
set ::clock_arrival::referenced {}
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set hold_buffers 0
foreach pin_name [changed_endpoints] {
    for {set round 0} {$round < $metal_hold_buffers} {incr round} {
        set slack [hold_slack $pin_name]
        if {$slack >= $metal_hold_margin_ps} break
        global_route -start_incremental
        set iterm [load_pin $pin_name]
        set buffer [take_spare buf [center [$iterm getInst]]]
        set net [$iterm getNet]
        reconnect [$buffer findITerm A] $net
        set output [new_net eco_hold_$hold_buffers]
        [$buffer findITerm Y] connect $output
        reconnect $iterm $output
        unwire
        global_route -end_incremental -allow_congestion
        estimate_parasitics -global_routing
        incr hold_buffers
        lassign [$buffer getLocation] sx sy
        puts $report [format "hold %s %s (%.3f, %.3f) -> %s: %.1f -> %.1f ps" $pin_name [$buffer getName] \
            [expr {$sx / 1000.0}] [expr {$sy / 1000.0}] [$output getName] $slack [hold_slack $pin_name]]
    }
}
close $report

# Timing of the changed endpoints, estimated
set timing [open $report_dir/metal_eco.timing.txt w]
foreach pin_name [changed_endpoints] {
    set setup [slack $pin_name max]
    set hold [slack $pin_name min]
    puts $timing [format "%s setup %s hold %s ps" $pin_name \
        [expr {$setup eq "INF" ? "INF" : [format %.1f $setup]}] [expr {$hold eq "INF" ? "INF" : [format %.1f $hold]}]]
}
close $timing
puts "metal eco: [llength $entries] map entries, $hold_buffers hold buffers, [dict size $touched] nets to route"
puts "worst setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
 worst hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps, estimated"

# Cells unchanged
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]
        || [dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        lappend changed_cells $name
    }
}
if {[llength $changed_cells] || [llength [$block getInsts]] != [dict size $start_cells]} {
    error "cells added, removed, moved or resized: [lrange $changed_cells 0 9]"
}

# Only scan_en opens the unused spare groups' gates, so with scan_en held at
# 0 their inputs have no clock. The check runs with scan_en free, as the
# flow's own stages time func.
unset_case_analysis [get_ports scan_en]
check_constraints
set_case_analysis 0 [get_ports scan_en]
write_db $flow_dir/repair.odb
set physical {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $flow_dir/repair.v
