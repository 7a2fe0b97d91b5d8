# Clock trees, SRAM clocks, and timing repair in both modes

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

proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc place_at {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {round($x * $::dbu - [$master getWidth] / 2.0)}] [expr {round($y * $::dbu - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# SRAM clock gates off the tree
# Each macro is clocked through the clock gate in its wrapper. The tree
# builder would put those gates on a tree of their own, clocked well ahead of
# the registers, so they join the register tree afterwards.
set srams [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
set sram_gates {}
set sram_clock_net {}
foreach sram $srams {
    set gated [[$sram findITerm clk] getNet]
    if {$gated eq "NULL"} { error "[$sram getName]/clk is unconnected" }
    set driver [$gated getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
        error "[$sram getName]/clk is not driven by a clock gate"
    }
    set gate [$driver getInst]
    set pin [$gate findITerm CLK]
    set net [$pin getNet]
    if {$sram_clock_net eq ""} {
        set sram_clock_net [$net getName]
    } elseif {[$net getName] ne $sram_clock_net} {
        error "the SRAM clock gates are on more than one clock net"
    }
    $pin disconnect
    $gate swapMaster [[ord::get_db] findMaster $sram_clock_gate_cell]
    dict set sram_gates [$sram getName] $gate
}

# Regions of the core clock
# The centre macro columns stand between the two spines, and the builder's
# H-tree moves its branch buffers around them, up to 75 ps of wire late. So
# the core clock gets one tree for each region around them (the west spine,
# the east spine and the south band), each from a root buffer at the centre
# of its sinks.
set core_box [$block getCoreArea]
set centre {}
foreach sram $srams {
    set box [$sram getBBox]
    if {[$box xMin] - [$core_box xMin] < $dbu || [$core_box xMax] - [$box xMax] < $dbu} continue
    lappend centre [list [$box xMin] [$box yMin] [$box xMax]]
}
set centre_west [expr {[tcl::mathfunc::min {*}[lmap box $centre { lindex $box 0 }]] / double($dbu)}]
set centre_south [expr {[tcl::mathfunc::min {*}[lmap box $centre { lindex $box 1 }]] / double($dbu)}]
set centre_east [expr {[tcl::mathfunc::max {*}[lmap box $centre { lindex $box 2 }]] / double($dbu)}]
set centre_x [expr {($centre_west + $centre_east) / 2}]

proc region_of {x y} {
    expr {$y < $::centre_south ? "south" : ($x < $::centre_x ? "west" : "east")}
}

# Clock gates above their registers
# Registers are taken in clusters of 16 at most and 30 um across, and each
# cluster gets a leaf buffer. One gate copy drives the leaf buffers of up to
# four nearby clusters, so the tree reaches about a third as many gates as
# there are clusters, and the leaf buffers and their registers toggle only
# while the gate is enabled. Registers without a gate get the same shape with
# a buffer in the gate's place, so that every register stands two cells below
# the tree.
#
# The west spine is the exception. Its root is the farthest from the clock
# port (about 210 um of trunk), so its registers set the insertion delay that
# the other regions are delayed to, and a leaf level there would take it to
# about 400 ps. A west cluster keeps a gate copy or stand-in buffer of its
# own that drives its registers directly.
proc split_points {points size span} {
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] <= $size && $width + $height <= $span} {
        return [list $points]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    concat [split_points [lrange $sorted 0 [expr {$half - 1}]] $size $span] [split_points [lrange $sorted $half end] $size $span]
}

proc centre {points} {
    list [mean [lmap point $points { lindex $point 1 }]] [mean [lmap point $points { lindex $point 2 }]]
}

proc register_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend sinks [list $iterm {*}[pin_center $iterm]]
    }
    return $sinks
}

proc new_clock_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

# Groups of clusters below one driver each. make_driver takes the group's
# index and centre and returns the driver's output net.
proc build_groups {sinks name make_driver} {
    set clusters [split_points $sinks $::gate_cluster_size $::gate_cluster_span]
    set points [lmap cluster $clusters { list $cluster {*}[centre $cluster] }]
    set direct [lmap point $points { if {[region_of {*}[lrange $point 1 2]] ne "west"} continue; list $point }]
    set points [lmap point $points { if {[region_of {*}[lrange $point 1 2]] eq "west"} continue; set point }]
    set groups $direct
    if {[llength $points]} {
        lappend groups {*}[split_points $points $::gate_group_size $::gate_group_span]
    }
    set leaf_master [[ord::get_db] findMaster $::leaf_buffer]
    set index 0
    foreach group $groups {
        set driven [{*}$make_driver $index {*}[centre $group]]
        if {$index < [llength $direct]} {
            foreach sink [lindex $group 0 0] {
                [lindex $sink 0] disconnect
                [lindex $sink 0] connect $driven
            }
            incr index
            continue
        }
        foreach point $group {
            set leaf [odb::dbInst_create $::block $leaf_master ${name}_leaf_$::leaf_count]
            set net [new_clock_net ${name}_leaf_${::leaf_count}_out]
            [$leaf findITerm A] connect $driven
            [$leaf findITerm Y] connect $net
            foreach sink [lindex $point 0] {
                [lindex $sink 0] disconnect
                [lindex $sink 0] connect $net
            }
            place_at $leaf [lindex $point 1] [lindex $point 2]
            incr ::leaf_count
        }
        incr index
    }
    return [llength $groups]
}

proc gate_copy {gate gated index x y} {
    if {$index == 0} {
        place_at $gate $x $y
        return $gated
    }
    set copy [odb::dbInst_create $::block [$gate getMaster] [$gate getName]_$index]
    foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [new_clock_net [$gated getName]_$index]
    [$copy findITerm GCLK] connect $net
    place_at $copy $x $y
    return $net
}

proc stand_in {clock_net name index x y} {
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::ungated_buffer] ${name}_$index]
    set net [new_clock_net ${name}_${index}_out]
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm Y] connect $net
    place_at $buffer $x $y
    return $net
}

set leaf_count 0
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set gates [lmap inst [$block getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]] || $inst in [dict values $sram_gates]} continue
    set inst
}]
set gate_copies 0
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set sinks [register_sinks $gated]
    if {![llength $sinks]} { error "[$gate getName] drives nothing" }
    $gate swapMaster $gate_master
    incr gate_copies [build_groups $sinks [$gate getName] [list gate_copy $gate $gated]]
}

set stand_ins 0
foreach clock {core_clk apb_pclk pcm_clk} {
    set clock_net [[$block findBTerm $clock] getNet]
    set sinks [lmap sink [register_sinks $clock_net] {
        if {[regexp {^(ICG|BUF)} [[[[lindex $sink 0] getInst] getMaster] getName]]} continue
        set sink
    }]
    if {![llength $sinks]} continue
    incr stand_ins [build_groups $sinks ${clock}_ungated [list stand_in $clock_net ${clock}_ungated]]
}
global_connect
puts "[llength $gates] clock gates in $gate_copies copies, $stand_ins ungated groups, $leaf_count leaf buffers"

# A net named as an instance breaks the Verilog netlist and the SPEF names
set instance_names [dict create]
foreach inst [$block getInsts] { dict set instance_names [$inst getName] 1 }
foreach net [$block getNets] {
    if {[dict exists $instance_names [$net getName]]} { error "net [$net getName] has the name of an instance" }
}
detailed_placement
estimate_parasitics -placement

# The copies load the enable and scan_en nets, which are buffered again
repair_design

# Region roots
set core_net [[$block findBTerm core_clk] getNet]
set region_sinks {}
foreach iterm [$core_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [pin_center $iterm] x y
    set region [expr {$y < $centre_south ? "south" : ($x < $centre_x ? "west" : "east")}]
    dict lappend region_sinks $region [list $iterm $x $y]
}
set root_master [[ord::get_db] findMaster $clock_root_buffer]
set region_nets {}
dict for {region sinks} $region_sinks {
    set root [odb::dbInst_create $block $root_master core_clk_${region}_root]
    set net [odb::dbNet_create $block core_clk_$region]
    $net setSigType CLOCK
    [$root findITerm A] connect $core_net
    [$root findITerm Y] connect $net
    foreach sink $sinks {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $net
    }
    place_at $root [mean [lmap sink $sinks { lindex $sink 1 }]] [mean [lmap sink $sinks { lindex $sink 2 }]]
    lappend region_nets [$net getName]
    puts [format "core_clk %s region: %d sinks" $region [llength $sinks]]
}
global_connect
detailed_placement
estimate_parasitics -placement

# Trees
# A gate's own net is one cluster and gets no tree. The builder's latency
# balancing is off, since every register stands two cells below the tree.
set roots [concat $region_nets [lmap clock {apb_pclk pcm_clk} { [[$block findBTerm $clock] getNet] getName }]]
clock_tree_synthesis -clk_nets $roots -buf_list $clock_buffer -root_buf $clock_root_buffer \
    -sink_clustering_enable -repair_clock_nets -no_insertion_delay
set_propagated_clock [all_clocks]

# Trunk
# A root buffer stands at the port, and each region root is reached along
# the south edge and then straight north, through the spine and never over
# a macro, with a repeater every trunk step.
proc add_buffer {master name input x y} {
    set buffer [odb::dbInst_create $::block $master $name]
    set net [odb::dbNet_create $::block ${name}_out]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    place_at $buffer $x $y
    return $net
}
set port_box [[lindex [$core_net getBTerms] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {max(([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu, [$core_box yMin] / double($dbu) + 1.0)}]
set root_loads [lmap iterm [$core_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
set trunk [add_buffer $root_master core_clk_root $core_net $port_x $port_y]
foreach iterm $root_loads {
    $iterm disconnect
    $iterm connect $trunk
}
foreach region [dict keys $region_sinks] {
    set root [$block findInst core_clk_${region}_root]
    lassign [pin_center [$root findITerm A]] x y
    set length [expr {abs($x - $port_x) + abs($y - $port_y)}]
    set count [expr {int(ceil($length / $trunk_step)) - 1}]
    set net $trunk
    for {set index 1} {$index <= $count} {incr index} {
        set distance [expr {$length * $index / ($count + 1)}]
        set run [expr {abs($x - $port_x)}]
        if {$distance <= $run} {
            set point [list [expr {$port_x + ($x > $port_x ? 1 : -1) * $distance}] $port_y]
        } else {
            set point [list $x [expr {$port_y + $distance - $run}]]
        }
        set net [add_buffer $root_master core_clk_${region}_trunk_$index $net {*}$point]
    }
    [$root findITerm A] disconnect
    [$root findITerm A] connect $net
    puts [format "core_clk %s trunk: %.0f um, %d repeaters" $region $length $count]
}
global_connect
estimate_parasitics -placement

# Every register below a leaf buffer, gate copy or stand-in buffer
proc group_cell {inst} {
    expr {[regexp {^ICG} [[$inst getMaster] getName]] || [regexp {_(leaf|ungated)_} [$inst getName]]}
}
set stray [lmap pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[$iterm getInst] isBlock]} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [group_cell [$driver getInst]]} continue
    get_full_name $pin
}]
if {[llength $stray]} {
    error "[llength $stray] register clock pins hang on the tree itself, such as [lindex $stray 0]"
}

# Region balance
# Each region's registers are brought to the latest region's mean arrival at
# SS by whole buffers in front of its root, a buffer at a time.
proc delay_loads {name loads count} {
    set net [[lindex $loads 0] getNet]
    set x [mean [lmap iterm $loads { lindex [pin_center $iterm] 0 }]]
    set y [mean [lmap iterm $loads { lindex [pin_center $iterm] 1 }]]
    for {set index 0} {$index < $count} {incr index} {
        set net [add_buffer [[ord::get_db] findMaster $::clock_buffer] ${name}_[incr ::delay_count] $net $x $y]
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
}
set delay_count 0
proc region_means {} {
    set arrivals {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[$iterm getInst] isBlock]} continue
        dict lappend arrivals [region_of {*}[pin_center $iterm]] [get_property $pin arrival_max_rise]
    }
    dict map {region values} $arrivals { mean $values }
}
for {set pass 0} {$pass < 8} {incr pass} {
    set means [region_means]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set early [lindex [lsort -real -stride 2 -index 1 $means] 0]
    puts "core_clk region means: $means"
    if {$latest - [dict get $means $early] < $region_tolerance_ps} break
    delay_loads core_clk_${early}_delay [list [[$block findInst core_clk_${early}_root] findITerm A]] 1
    estimate_parasitics -placement
}

# Group balance
# Each gate copy and stand-in buffer, and then each leaf buffer, is sized a
# step at a time until the mean arrival of the registers below it at SS is
# within the tolerance of the core clock's median: a smaller cell is later,
# a larger one earlier. A cell whose loads already see the slew limit at SS
# is not made smaller.
proc driver_above {iterm levels} {
    for {set level 0} {$level < $levels} {incr level} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set iterm [$inst findITerm [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    }
    return $inst
}

proc load_slew {inst} {
    set output [$inst findITerm [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
    tcl::mathfunc::max 0 {*}[lmap iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        get_property [get_pins [$iterm getName]] slew_max_rise
    }]
}

proc balance_groups {target levels} {
    set arrivals {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[$iterm getInst] isBlock]} continue
        set inst [driver_above $iterm $levels]
        if {$inst eq "" || ![group_cell $inst]} continue
        dict lappend arrivals $inst [get_property $pin arrival_max_rise]
    }
    set changed 0
    dict for {inst values} $arrivals {
        set master [[$inst getMaster] getName]
        set sizes [expr {[lsearch $::gate_sizes $master] >= 0 ? $::gate_sizes : $::buffer_sizes}]
        set index [lsearch $sizes $master]
        if {$index < 0} continue
        set offset [expr {[mean $values] - $target}]
        if {$offset > $::group_tolerance_ps && $index < [llength $sizes] - 1} {
            incr index
        } elseif {$offset < -$::group_tolerance_ps && $index > 0 && [load_slew $inst] < $::clock_max_slew_ps} {
            incr index -1
        } else {
            continue
        }
        $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $index]]
        incr changed
    }
    return $changed
}

proc balance_passes {target passes} {
    foreach levels {2 1} {
        for {set pass 0} {$pass < $passes} {incr pass} {
            set changed [balance_groups $target $levels]
            estimate_parasitics -placement
            puts "group balance, $levels cells up, pass $pass: $changed cells resized"
            if {!$changed} break
        }
    }
}
# Early groups
# The tree's branches differ by up to a level, about 25 ps, which sizing alone
# does not span. A gate copy or stand-in buffer whose registers are still
# early after sizing (at its smallest size, or kept from it by the slew limit)
# takes a delay buffer at its clock input, and the groups are sized again. Late groups are left to sizing, so the target sits
# above the median, where fewer groups need a delay buffer than a median
# target would leave early.
proc top_cell {iterm} {
    set inst [driver_above $iterm 1]
    if {$inst ne "" && [string match *_leaf_* [$inst getName]]} { set inst [driver_above $iterm 2] }
    return $inst
}

set early_count 0
proc delay_early {target} {
    set arrivals {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[$iterm getInst] isBlock]} continue
        set inst [top_cell $iterm]
        if {$inst eq "" || ![group_cell $inst]} continue
        dict lappend arrivals $inst [get_property $pin arrival_max_rise]
    }
    set delayed 0
    set master [[ord::get_db] findMaster $::delay_buffer]
    dict for {inst values} $arrivals {
        if {[mean $values] > $target - $::delay_threshold_ps} continue
        set cell [[$inst getMaster] getName]
        set input [$inst findITerm [expr {[regexp {^ICG} $cell] ? "CLK" : "A"}]]
        set net [$input getNet]
        lassign [pin_center $input] x y
        set delayed_net [add_buffer $master [$inst getName]_delay_[incr ::early_count] $net $x $y]
        $input disconnect
        $input connect $delayed_net
        incr delayed
    }
    return $delayed
}

set arrivals [lsort -real [lmap pin [all_registers -clock core_clk -clock_pins] { get_property $pin arrival_max_rise }]]
set core_target [lindex $arrivals [expr {int([llength $arrivals] * $clock_target_quantile)}]]
puts [format "core_clk target %.1f ps at SS" $core_target]
balance_passes $core_target $group_passes
for {set round 0} {$round < $delay_rounds} {incr round} {
    set delayed [delay_early $core_target]
    puts "early groups, round $round: $delayed delay buffers"
    if {!$delayed} break
    estimate_parasitics -placement
    balance_passes $core_target $group_passes
}

# SRAM clock gates onto the tree
# Each macro's gate is fed from a net that buffers alone lead back to the
# port. The gate stands at the macro's pin, since the macro's clock pin takes
# a slow edge from a long wire, and the groups are balanced again after for
# the load that the wires add to the tree. The candidates within the radius
# are ranked by an estimate of the arrival through the gate from the arrival
# at the net's nearest pin, and the first few are tried and timed. The macro
# keeps the one whose arrival is nearest to the registers' median, where a
# late one counts three times, since a late macro clock needs hold buffers
# against the 50 ps of hold that the macro asks for on every input.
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

# Only nets at the foot of the tree are candidates. A long wire on a branch
# higher up would make every group below that branch late (a tap 144 um out on
# a first-level branch of the west tree did so in a trial).
proc tree_buffer {inst} {
    regexp {^(clkbuf_|core_clk_(root|(west|east|south)_(root|trunk_\d+|delay_\d+))$)} [$inst getName]
}

set sources {}
foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || ![free_running $net]} continue
    set branch 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [tree_buffer [$iterm getInst]]} { set branch 1 }
    }
    if {$branch} continue
    set points [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set arrival [get_property [get_pins [$iterm getName]] arrival_max_rise]
        if {$arrival eq ""} continue
        list {*}[pin_center $iterm] $arrival
    }]
    if {[llength $points]} { lappend sources [list $net $points] }
}
if {![llength $sources]} { error "no free-running clock nets" }

# Estimate of the gate and its wire, in ps, from M5's 19 ohm and 0.17 fF a
# micron. The delay with the macro's pin and the factor on the wire were
# fitted to trial arrivals on the release 1.0 tree at SS, with a buffer in the
# gate's place.
set wire_rc [expr {1.2 * 0.0193 * 0.1716}]
set buffer_delay 45.0
set late_weight 3.0

set report [open $report_dir/cts.sram_clock.txt w]
puts $report [format "%-22s %-44s %8s %8s %8s" macro source distance target arrival]
foreach sram $srams {
    set name [$sram getName]
    set pin [$sram findITerm clk]
    lassign [pin_center $pin] x y
    set candidates {}
    foreach source $sources {
        lassign $source net points
        set nearest [lindex [lsort -real -index 0 [lmap point $points {
            list [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}] {*}$point
        }]] 0]
        lassign $nearest distance tap_x tap_y arrival
        if {$distance > $sram_clock_radius} continue
        lappend candidates [list $net $distance [expr {$arrival + $buffer_delay + $wire_rc * $distance * $distance}]]
    }
    if {![llength $candidates]} { error "no free-running clock net within $sram_clock_radius um of $name/clk" }

    # The gate stands just outside the macro's pin edge
    set box [$sram getBBox]
    set side [expr {$x < ([$box xMin] + [$box xMax]) / 2.0 / $dbu ? -1 : 1}]
    set gate [dict get $sram_gates $name]
    place_at $gate [expr {$x + $side * 3.0}] $y

    set best {}
    for {set trial 0} {$trial < $sram_clock_trials && [llength $candidates]} {incr trial} {
        set ranked [lsort -real -index 0 [lmap candidate $candidates {
            list [expr {abs([lindex $candidate 2] - $core_target)}] {*}$candidate
        }]]
        lassign [lindex $ranked 0] cost net distance estimate
        set candidates [lmap candidate $candidates { if {[lindex $candidate 0] eq $net} continue else { set candidate } }]
        set input [$gate findITerm CLK]
        if {[$input getNet] ne "NULL"} { $input disconnect }
        $input connect $net
        estimate_parasitics -placement
        set arrival [get_property [get_pins $name/clk] arrival_max_rise]
        set offset [expr {$arrival <= $core_target ? $core_target - $arrival : $late_weight * ($arrival - $core_target)}]
        if {![llength $best] || $offset < [lindex $best 0]} {
            set best [list $offset $net $distance $arrival]
        }
    }
    lassign $best offset net distance arrival
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $net
    puts $report [format "%-22s %-44s %8.1f %8.1f %8.1f" $name [$net getName] $distance $core_target $arrival]
}
close $report
estimate_parasitics -placement
puts [read [open $report_dir/cts.sram_clock.txt]]

# The macros' gates load the tree a little, so the groups are balanced once more
balance_passes $core_target $group_passes

# Slow clocks at the core clock's insertion
# In shift the three clock ports carry one tester clock, so apb_pclk and
# pcm_clk take a short chain at their root that brings their mean arrival at
# SS to that of core_clk. In func they are asynchronous, and their port
# budgets count from their own mean arrival.
set core_insertion [mean_clock_arrival core_clk ss]
foreach clock {apb_pclk pcm_clk} {
    set loads [lmap iterm [[[$block findBTerm $clock] getNet] getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    set count 0
    while {$core_insertion - [mean_clock_arrival $clock ss] > $region_tolerance_ps && $count < $slow_clock_chain_limit} {
        delay_loads ${clock}_delay $loads 1
        set loads [list [[[lindex $loads 0] getNet] getFirstOutput]]
        set loads [list [[[lindex $loads 0] getInst] findITerm A]]
        estimate_parasitics -placement
        incr count
    }
    puts [format "%s root delay %d buffers, insertion %.1f ps against core_clk %.1f ps at SS" $clock $count [mean_clock_arrival $clock ss] $core_insertion]
}

# New buffers placed legally before the timer judges them
detailed_placement
estimate_parasitics -placement

# Constraints against the built tree
# Port budgets now count from the registers' mean arrival.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
check_constraints
report_timing_summary cts_before_repair

# Timing repair in func
# Setup is repaired at SS, hold at SS and FF. Most hold buffers go on the
# shift paths from one scan flop to the next, which func times too, since
# the flow leaves scan_en free.
repair_timing -setup -setup_margin $setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps

# Hold in shift
# The shift constraints time the three clocks as one, and the reset ports
# against them. clear_sta drops every constraint, so the sign-off helper's
# record of input delays with a reference pin is emptied with them. Func is
# read back after, and its hold repaired again if shift repair upset it.
foreach mode {shift func} {
    sta::clear_sta
    set ::clock_arrival::referenced {}
    tee -variable mode_log [list read_sdc $::env(NCE_ROOT)/constraints/$mode.sdc]
    set unmatched [regexp -all -inline -line {^.*not found.*$} $mode_log]
    if {[llength $unmatched]} {
        error "$mode constraints match nothing: [join $unmatched {; }]"
    }
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    if {$mode eq "shift"} {
        report_timing_summary cts_shift_before_repair
        repair_timing -hold -hold_margin $hold_margin_ps
        report_timing_summary cts_shift
    } else {
        repair_timing -setup -setup_margin $setup_margin_ps
        repair_timing -hold -hold_margin $hold_margin_ps
    }
}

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
