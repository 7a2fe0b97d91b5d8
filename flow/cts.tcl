# Clock tree, SRAM clocks on the register tree, and timing repair

source [file join [file dirname [info script]] common.tcl]
read_db $flow_dir/detail_place.odb
setup_design
read_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The platform estimates clock wires at 51 ohm/um, far above the upper layers
# that the tree is routed on.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM registers
# Each macro's registers are those that launch into its inputs and capture its
# read data. They are found now, while the macro is still clocked.
set srams [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
proc register_clock {pin} {
    set clock [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"]
    if {[llength $clock] != 1 || [[[[sta::sta_to_db_pin $clock] getInst] getMaster] isBlock]} { return {} }
    return $clock
}
foreach sram $srams {
    set name [$sram getName]
    set registers {}
    foreach path [find_timing_paths -from [get_pins $name/clk] -group_path_count 1000 -endpoint_path_count 1] {
        lappend registers {*}[register_clock [get_property $path endpoint]]
    }
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    foreach path [find_timing_paths -to $inputs -group_path_count 1000 -endpoint_path_count 1] {
        lappend registers {*}[register_clock [get_property $path startpoint]]
    }
    set sram_registers($name) [lsort -unique $registers]
    if {![llength $sram_registers($name)]} {
        error "no registers found around $name"
    }
}

# SRAM clock pins off the tree
# The tree builder would put the macros on a tree of their own, clocked well
# ahead of their registers, so they join the register tree afterwards.
set sram_clock_net {}
foreach sram $srams {
    set pin [$sram findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} { error "[$sram getName]/clk is unconnected" }
    if {$sram_clock_net eq ""} {
        set sram_clock_net [$net getName]
    } elseif {[$net getName] ne $sram_clock_net} {
        error "the SRAMs are on more than one clock net"
    }
    $pin disconnect
}

# Tree
# Balancing levels across the clock gates trims the late tail of the ungated
# registers.
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer \
    -sink_clustering_enable -repair_clock_nets -balance_levels
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clock pins onto the tree
# The macros' registers are all behind clock gates, so each macro takes a
# buffer of its own at its pin, fed from a net that buffers alone lead back to
# the old clock net. The candidates within the radius are ranked by a rough
# estimate of the arrival through the new buffer, and the first few are tried
# and timed. The macro keeps the one whose arrival is nearest to the mean of
# its registers, where a late one counts three times. A late macro clock needs
# hold buffers on all its inputs against the 50 ps that the macro asks for,
# and they crowd the pin edge.
proc free_running {net} {
    for {set depth 0} {$depth < 30} {incr depth} {
        if {[$net getName] eq $::sram_clock_net} { return 1 }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set master [[$driver getInst] getMaster]
        if {![regexp {^BUF} [$master getName]]} { return 0 }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
        set net [$input getNet]
    }
    return 0
}
proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
set sources {}
foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || ![free_running $net]} continue
    set points [lmap iterm [$net getITerms] { pin_center $iterm }]
    lappend sources [list $net $points [get_property [get_pins [$inst getName]/Y] arrival_max_rise]]
}
if {![llength $sources]} { error "no free-running clock nets" }

# Rough estimate of the new buffer and its input wire, in ps: M5 has 19 ohm
# and 0.17 fF a micron in the platform's figures.
set wire_rc [expr {0.0193 * 0.1716}]
set buffer_delay 20.0
proc sram_target {name} {
    set arrivals [lmap pin $::sram_registers($name) { get_property $pin arrival_max_rise }]
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

set late_weight 3.0

set report [open $report_dir/cts.sram_clock.txt w]
puts $report [format "%-22s %-44s %8s %8s %8s" macro source distance target arrival]
foreach sram $srams {
    set name [$sram getName]
    set target [sram_target $name]
    set pin [$sram findITerm clk]
    lassign [pin_center $pin] x y
    set candidates {}
    foreach source $sources {
        lassign $source net points arrival
        set distance [tcl::mathfunc::min {*}[lmap point $points { expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)} }]]
        if {$distance > $sram_clock_radius} continue
        lappend candidates [list $net $distance [expr {$arrival + $buffer_delay + 0.5 * $wire_rc * $distance * $distance}]]
    }
    if {![llength $candidates]} { error "no free-running clock net within $sram_clock_radius um of $name/clk" }

    # The buffer stands just outside the macro's pin edge
    set box [$sram getBBox]
    set side [expr {$x < ([$box xMin] + [$box xMax]) / 2.0 / $dbu ? -1 : 1}]
    set wrapper [file dirname $name]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] $wrapper/sram_clock_buffer]
    $buffer setLocation [expr {round(($x + $side * 3.0) * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    set buffered [odb::dbNet_create $block $wrapper/sram_clock]
    $buffered setSigType CLOCK
    [$buffer findITerm Y] connect $buffered
    $pin connect $buffered
    global_connect

    # Each trial corrects the estimate of the next by the error of the last
    set best {}
    set error 0.0
    for {set trial 0} {$trial < $sram_clock_trials && [llength $candidates]} {incr trial} {
        set ranked [lsort -real -index 0 [lmap candidate $candidates {
            list [expr {abs([lindex $candidate 2] + $error - $target)}] {*}$candidate
        }]]
        lassign [lindex $ranked 0] cost net distance estimate
        set candidates [lmap candidate $candidates { if {[lindex $candidate 0] eq $net} continue else { set candidate } }]
        set input [$buffer findITerm A]
        if {[$input getNet] ne "NULL"} { $input disconnect }
        $input connect $net
        estimate_parasitics -placement
        set target [sram_target $name]
        set arrival [get_property [get_pins $name/clk] arrival_max_rise]
        set error [expr {$arrival - $estimate}]
        set offset [expr {$arrival <= $target ? $target - $arrival : $late_weight * ($arrival - $target)}]
        if {![llength $best] || $offset < [lindex $best 0]} {
            set best [list $offset $net $distance $target $arrival]
        }
    }
    lassign $best offset net distance target arrival
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    puts $report [format "%-22s %-44s %8.1f %8.1f %8.1f" $name [$net getName] $distance $target $arrival]
}
close $report
estimate_parasitics -placement
puts [read [open $report_dir/cts.sram_clock.txt]]

# Constraints against the built tree
# Port budgets now count from the registers' mean arrival.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
check_constraints
report_timing_summary cts_before_repair

# Timing repair
# Setup is repaired at SS, hold at SS and FF. The fakeram inputs ask for 50 ps
# of hold, which takes several buffers on each of them.
repair_timing -setup -setup_margin $setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Reports
# Skew as the timer sees it, and the insertion delay as the mean arrival at
# the registers of each clock and corner.
set file $report_dir/cts.clock.txt
tee -quiet -file $file {report_clock_skew -setup -digits 1}
tee -quiet -append -file $file {report_clock_skew -hold -digits 1}
set insertion [open $file a]
foreach clock {core_clk apb_pclk pcm_clk} {
    foreach corner {ss ff} {
        puts $insertion [format "%-9s %s insertion %.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
    }
}
close $insertion
puts [read [open $file]]

check_constraints
check_supplies
report_timing_summary cts
report_checks -path_delay min -corner ss -format end -digits 1
report_checks -path_delay min -corner ff -format end -digits 1

write_db $flow_dir/cts.odb
write_def $flow_dir/cts.def
