# Scan chains: every SDFH on one of the chains, stitched by location

source [file join [file dirname [info script]] common.tcl]
read_db $flow_dir/spares.odb
setup_design
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]
set domains {pcm_clk core_clk apb_pclk}

# Net drivers
proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return {}
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

# Clock port of a register, back through buffers and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        lassign [net_driver $net] kind driver
        if {$kind eq "port"} {
            return [$driver getName]
        }
        if {$kind ne "pin"} break
        set inst [$driver getInst]
        switch -glob [master_of $inst] {
            ICG* { set net [[$inst findITerm CLK] getNet] }
            BUF* { set net [[$inst findITerm A] getNet] }
            default { break }
        }
    }
    error "the clock of [[$iterm getInst] getName] comes from no port"
}

# Scan flops and their domains
set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [master_of $inst]]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {$root ni $domains} {
        error "[$inst getName] is clocked from $root"
    }
    lappend flops $inst
    dict set domain $inst $root
}
foreach name $domains {
    puts "$name: [dict size [dict filter $domain value $name]] scan flops"
}

# Synchronizer first stages
# A synchronizer is a scope whose registers are all named stage[...], as in
# nce_sync. Its first stage is each register whose D does not come, through
# buffers and inverters, from another register of the same scope.
proc scope_of {inst} {
    regsub {/[^/]*$} [$inst getName] {} scope
    return $scope
}

set scopes [dict create]
foreach inst $flops {
    dict lappend scopes [scope_of $inst] $inst
}
set first_stages {}
dict for {scope registers} $scopes {
    if {[llength $registers] < 2} continue
    set names [lmap inst $registers { regsub {^.*/} [$inst getName] {} }]
    if {[llength [lsearch -all -inline -not -regexp $names {^stage\\\[}]]} continue
    foreach inst $registers {
        set net [[$inst findITerm D] getNet]
        set source ""
        while {$net ne "NULL"} {
            lassign [net_driver $net] kind driver
            if {$kind ne "pin"} break
            set source [$driver getInst]
            if {![regexp {^(BUF|INV)} [master_of $source]]} break
            set net [[$source findITerm A] getNet]
        }
        if {$source eq "" || $source ni $registers} {
            lappend first_stages $inst
        }
    }
}
puts "[llength $first_stages] synchronizer first stages in [llength [lsort -unique [lmap inst $first_stages {scope_of $inst}]]] synchronizers"

# Order by domain, clock net, then nearest flop
# Flops on one clock net stay close in skew after the tree, while a hop from
# one clock gate's net to another sees the skew between the branches and
# needs hold buffers. So each clock net's flops are taken together, nearest
# first, and the nets follow a snake over strips of the core.
set core [$block getCoreArea]
set strip_height [expr {round($scan_strip_height * [$block getDbUnitsPerMicron])}]
set groups [dict create]
set spare_groups [dict create]
foreach inst $flops {
    set box [$inst getBBox]
    set net [[$inst findITerm CLK] getNet]
    if {[string match spare_g*_clk [$net getName]]} {
        dict lappend spare_groups [$net getName] $inst
        continue
    }
    dict lappend groups [$net getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst
}
set keys {}
dict for {net members} $groups {
    set sum_x 0
    set sum_y 0
    foreach {x y inst} $members {
        incr sum_x $x
        incr sum_y $y
    }
    set count [expr {[llength $members] / 3}]
    set strip [expr {($sum_y / $count - [$core yMin]) / $strip_height}]
    set x [expr {$sum_x / $count}]
    lappend keys [list [lsearch $domains [dict get $domain $inst]] $strip [expr {$strip % 2 ? -$x : $x}] $net]
}
set keys [lsort -integer -index 2 $keys]
set keys [lsort -integer -index 1 $keys]
set keys [lsort -integer -index 0 $keys]

set order {}
set here_x [$core xMin]
set here_y [$core yMin]
foreach key $keys {
    set left [dict get $groups [lindex $key 3]]
    while {[llength $left]} {
        set best 0
        set best_distance Inf
        set index 0
        foreach {x y inst} $left {
            set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $index
            }
            incr index 3
        }
        lassign [lrange $left $best [expr {$best + 2}]] here_x here_y inst
        lappend order $inst
        set left [lreplace $left $best [expr {$best + 2}]]
    }
}

# Spare flop groups at chain ends
# A spare group's gate is closed in function, so a register after the group
# would have no timed scan input there. Each group therefore ends a chain,
# whose last link goes to the scan_out gate, which scan_mode holds low in
# function. A group goes to the core_clk chain whose end, cut without the
# spares, lies nearest to it.
set total [expr {[llength $order] + [llength [concat {*}[dict values $spare_groups]]]}]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend lengths [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
}
set ends {}
set start -1
foreach length $lengths {
    incr start $length
    set last [lindex $order [expr {min($start, [llength $order] - 1)}]]
    lappend ends $last
}
set spare_chain [dict create]
dict for {net members} $spare_groups {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set best -1
    set best_distance Inf
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set last [lindex $ends $chain]
        if {$chain in [dict values $spare_chain] || [dict get $domain $last] ne "core_clk"} continue
        lassign [$last getLocation] last_x last_y
        set distance [expr {abs($last_x - $x) + abs($last_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $chain
        }
    }
    if {$best < 0} {
        error "no chain ends on core_clk for the spare group on $net"
    }
    dict set spare_chain $net $best
    puts [format "spare group on %s ends chain %d, %.1f um from its last register" $net $best [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Cut into chains within one flop of each other
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set spares {}
    dict for {net group} $spare_chain {
        if {$group == $chain} {
            set spares [dict get $spare_groups $net]
        }
    }
    set length [expr {[lindex $lengths $chain] - [llength $spares]}]
    set members [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length

    # A chain that would end on a first stage ends on the nearest earlier
    # register of the same domain instead.
    set last [expr {$length - 1}]
    if {[lindex $members $last] in $first_stages} {
        for {set k [expr {$last - 1}]} {$k >= 0} {incr k -1} {
            set candidate [lindex $members $k]
            if {$candidate ni $first_stages && [dict get $domain $candidate] eq [dict get $domain [lindex $members $last]]} break
        }
        if {$k < 0} {
            error "chain $chain has no register to end on"
        }
        set members [lreplace $members $k $k [lindex $members $last]]
        set members [lreplace $members $last $last $candidate]
    }
    lappend chains [concat $members $spares]
}

# Stitching
# SDFH has only QN, so every flop inverts the data that it passes on.
set lockup_master [[ord::get_db] findMaster $scan_lockup_cell]
if {$lockup_master eq "NULL"} {
    error "no cell $scan_lockup_cell"
}
set gate_master [[ord::get_db] findMaster $scan_out_gate]
if {$gate_master eq "NULL"} {
    error "no cell $scan_out_gate"
}

# scan_mode, behind its port buffer if it has one
set scan_mode [[$block findBTerm scan_mode] getNet]
set loads [$scan_mode getITerms]
if {[llength $loads] == 1 && [string match BUF* [master_of [[lindex $loads 0] getInst]]]} {
    set scan_mode [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}

set lockups 0
set tie_nets {}
set chain 0
foreach members $chains {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous ""
    foreach inst $members {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect

        # Lockup latch where the clock changes, open while the launching clock is low
        if {$previous ne "" && [dict get $domain $previous] ne [dict get $domain $inst]} {
            set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
            [$lockup findITerm D] connect $net
            [$lockup findITerm CLK] connect [[$previous findITerm CLK] getNet]
            set net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
            [$lockup findITerm Q] connect $net
            lassign [$previous getLocation] x y
            $lockup setLocation $x $y
            $lockup setPlacementStatus PLACED
            puts "lockup [$lockup getName]: [dict get $domain $previous] to [dict get $domain $inst]"
            incr lockups
        }
        $scan_input connect $net

        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]"]
            $output connect $net
        }
        set previous $inst
    }

    # scan_out: the RTL's tie comes off, and the last flop drives the port
    # buffer through a gate that scan_mode opens, so the port stays low in
    # functional operation.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set load $port
    set tied [$port getNet]
    while 1 {
        lassign [net_driver $tied] kind driver
        if {$kind ne "pin"} {
            error "scan_out\[$chain\] has no driver to replace"
        }
        set source [$driver getInst]
        if {[string match TIE* [master_of $source]]} break
        if {![string match BUF* [master_of $source]]} {
            error "scan_out\[$chain\] is driven by [$source getName], not a tie"
        }
        set load [$source findITerm A]
        set tied [$load getNet]
    }
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $scan_mode
    set net [odb::dbNet_create $block "scan_out_gate_${chain}_y"]
    [$gate findITerm Y] connect $net
    lassign [[expr {$load eq $port ? $previous : [$load getInst]}] getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    $load disconnect
    $load connect $net
    lappend tie_nets $tied
    incr chain
}

# Ties left without loads
foreach net [lsort -unique $tie_nets] {
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set tie [[lindex [$net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}

# Scan input buffers
# buffer_ports ran in global placement, when the scan inputs had no loads yet,
# so each one gets its port buffer here.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    insert_buffer -net "scan_in\[$chain\]" -buffer_cell BUFx2_ASAP7_75t_L \
        -buffer_name scan_in_buffer_$chain -net_name scan_in_buffered_$chain
}
global_connect

# Chain check, from each scan_out back to its scan_in
set seen [dict create]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set length 0
    set later ""
    set lockup ""
    while 1 {
        lassign [net_driver $net] kind driver
        if {$kind eq "port"} {
            if {[$driver getName] ne "scan_in\[$chain\]" || $lockup ne ""} {
                error "chain $chain starts at [$driver getName]"
            }
            break
        }
        if {$kind ne "pin"} {
            error "chain $chain is open after $length flops"
        }
        set inst [$driver getInst]
        set master [master_of $inst]
        if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
            if {[dict exists $seen $inst]} {
                error "[$inst getName] is on chains [dict get $seen $inst] and $chain"
            }
            if {$later eq "" && $inst in $first_stages} {
                error "chain $chain ends on the synchronizer stage [$inst getName]"
            }
            set change [expr {$later ne "" && [dict get $domain $later] ne [dict get $domain $inst]}]
            if {$change && $lockup eq ""} {
                error "chain $chain changes clock after [$inst getName] without a lockup"
            }
            if {$lockup ne "" && (!$change || [clock_root [$lockup findITerm CLK]] ne [dict get $domain $inst])} {
                error "[$lockup getName] is not at a change of clock or not on the launching clock"
            }
            dict set seen $inst $chain
            incr length
            set later $inst
            set lockup ""
            set net [[$inst findITerm SI] getNet]
        } elseif {$master eq $scan_lockup_cell && $lockup eq ""} {
            set lockup $inst
            set net [[$inst findITerm D] getNet]
        } elseif {[string match BUF* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {$master eq $scan_out_gate && $length == 0 && [[$inst findITerm B] getNet] eq $scan_mode} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "chain $chain passes through [$inst getName] ($master)"
        }
        if {$net eq "NULL"} {
            error "chain $chain is open at [$inst getName]"
        }
    }
    lappend lengths $length
}
set missing [llength [lmap inst $flops { if {[dict exists $seen $inst]} continue; set inst }]]
if {$missing} {
    error "$missing scan flops are on no chain"
}
set lengths_sorted [lsort -integer $lengths]
if {[lindex $lengths_sorted end] - [lindex $lengths_sorted 0] > 1} {
    error "chain lengths $lengths differ by more than one"
}
puts "chains of $lengths flops, $lockups lockup latches"

estimate_parasitics -placement
read_constraints
check_constraints
check_supplies global
report_timing_summary stitch

write_db $flow_dir/stitch.odb
