# Spare cells for metal-only changes

source [file join [file dirname [info script]] common.tcl]
read_db $flow_dir/global_place.odb
setup_design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Spare cells are RVT, which leaks least, and every one is of x1 drive or
# more and of no type that the kit update bans, since a metal-only change is
# made on the updated kit's database. AO22 with an inverter on one select
# input serves as the multiplexer, since the kit has no MUX2.
set cluster_cells {
    inv  INVx1_ASAP7_75t_R
    inv  INVx1_ASAP7_75t_R
    buf  BUFx2_ASAP7_75t_R
    buf  BUFx2_ASAP7_75t_R
    nand NAND2x1_ASAP7_75t_R
    nor  NOR2x1_ASAP7_75t_R
    and  AND2x2_ASAP7_75t_R
    or   OR2x2_ASAP7_75t_R
    ao   AO21x1_ASAP7_75t_R
    oa   OA21x2_ASAP7_75t_R
    xor  XOR2x1_ASAP7_75t_R
    mux  AO22x1_ASAP7_75t_R
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_flop SDFHx1_ASAP7_75t_R
set flop_group_size 16
set flop_group_units {u_regs u_seq u_apb_bridge}

# Spares take about 1% of the standard-cell area. A cluster goes only into a
# bin that stays at or under 68% with it, counted as the final density target
# (70%) is counted, in 10.8 um bins.
set spare_area_share 0.01
set bin_size 10.8
set max_bin_density 0.68
# Clusters stand twice as dense within this distance of the units that a
# register change most likely touches
set unit_radius 30.0
set unit_weight 0.5
set min_bin_density 0.25
# A flop group is about 5.3 points of a bin, so its bin must have more room.
set max_group_bin_density 0.62

proc master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "no cell $name"
    }
    return $master
}

proc master_area {master} {
    expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

proc input_pins {inst} {
    lmap iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
        set iterm
    }
}

# Standard-cell area and density bins
# As the final density target counts: every cell but fill, over the part of
# each bin that no macro covers, and only bins that macros cover by less than
# half.
set size [expr {round($bin_size * $dbu)}]
set columns [expr {int(ceil(double([$core xMax] - [$core xMin]) / $size))}]
set rows [expr {int(ceil(double([$core yMax] - [$core yMin]) / $size))}]
for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
        set x0 [expr {[$core xMin] + $i * $size}]
        set y0 [expr {[$core yMin] + $j * $size}]
        set free($i,$j) [expr {double(min($x0 + $size, [$core xMax]) - $x0) * (min($y0 + $size, [$core yMax]) - $y0)}]
        set used($i,$j) 0.0
    }
}

proc spread {box table sign} {
    upvar #0 $table values
    set first_i [expr {max(0, ([$box xMin] - [$::core xMin]) / $::size)}]
    set last_i [expr {min($::columns - 1, ([$box xMax] - 1 - [$::core xMin]) / $::size)}]
    set first_j [expr {max(0, ([$box yMin] - [$::core yMin]) / $::size)}]
    set last_j [expr {min($::rows - 1, ([$box yMax] - 1 - [$::core yMin]) / $::size)}]
    for {set i $first_i} {$i <= $last_i} {incr i} {
        set x0 [expr {[$::core xMin] + $i * $::size}]
        set x1 [expr {min($x0 + $::size, [$::core xMax])}]
        for {set j $first_j} {$j <= $last_j} {incr j} {
            set y0 [expr {[$::core yMin] + $j * $::size}]
            set y1 [expr {min($y0 + $::size, [$::core yMax])}]
            set overlap_x [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
            set overlap_y [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
            if {$overlap_x > 0 && $overlap_y > 0} {
                set values($i,$j) [expr {$values($i,$j) + $sign * double($overlap_x) * $overlap_y}]
            }
        }
    }
}

set cell_area 0.0
set unit_points [dict create]
foreach inst [$block getInsts] {
    set inst_master [$inst getMaster]
    if {[$inst_master isBlock]} {
        spread [$inst getBBox] free -1
        continue
    }
    spread [$inst getBBox] used 1
    set cell_area [expr {$cell_area + [master_area $inst_master]}]
    set unit [lindex [split [$inst getName] /] 0]
    if {$unit in $flop_group_units} {
        lassign [$inst getLocation] x y
        dict lappend unit_points $unit $x $y
    }
}
# The bins along the core's edges are left out. Port buffers and their hold
# buffers are added there after placement, and in trial r12-1 a south edge
# bin with a flop group grew from 56% at global placement to 74% at the end.
set bins {}
foreach key [lsort [array names free]] {
    lassign [split $key ,] i j
    if {$i == 0 || $j == 0 || $i == $columns - 1 || $j == $rows - 1} continue
    if {$free($key) >= $size * $size / 2.0} {
        lappend bins $key
    }
}
set bin_area [expr {$size * $size / double($dbu * $dbu)}]

proc bin_centre {key} {
    lassign [split $key ,] i j
    list [expr {[$::core xMin] + $i * $::size + $::size / 2}] [expr {[$::core yMin] + $j * $::size + $::size / 2}]
}

proc room {key area {limit ""}} {
    if {$limit eq ""} {
        set limit $::max_bin_density
    }
    expr {($::used($key) + $area * $::dbu * $::dbu) / $::free($key) <= $limit}
}

proc take {key area} {
    set ::used($key) [expr {$::used($key) + $area * $::dbu * $::dbu}]
    set ::taken($key) 1
}

# Cells of a spare group in rows from a bin's centre, each row about as wide as
# the bin's middle half, for the legaliser to settle
proc place_group {insts key} {
    lassign [bin_centre $key] x_centre y_centre
    set row_height [[[lindex $insts 0] getMaster] getHeight]
    set row_width [expr {$::size / 2}]
    set x [expr {$x_centre - $row_width / 2}]
    set y $y_centre
    foreach inst $insts {
        set width [[$inst getMaster] getWidth]
        if {$x + $width > $x_centre + $row_width / 2} {
            set x [expr {$x_centre - $row_width / 2}]
            incr y $row_height
        }
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        $inst setPlacementStatus PLACED
        set x [expr {$x + $width}]
    }
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "net $name exists"
    }
    return $net
}

proc new_inst {master name} {
    set inst [odb::dbInst_create $::block $master $name]
    if {$inst eq "NULL"} {
        error "instance $name exists"
    }
    return $inst
}

# Flop groups
# Each group stands in the free bin nearest its unit's centre and has its own
# clock gate on core_clk, open only while scan_en is high, so the flops shift
# in scan but get no clock edge in function. The gate's enable takes the scan
# enable of the nearest scan flop and its test enable is tied low, not the
# other way round: OpenSTA takes a kit clock gate whose enable is 0 as closed
# whatever its test enable holds, and sign-off would leave the spares untimed
# in shift. D and SI are tied low until the chains are stitched.
set core_clock [[$block findBTerm core_clk] getNet]
set tie_master [master $spare_tie]
set flop_master [master $spare_flop]
set gate_master [master $clock_gate_cell]
set group_area [expr {$flop_group_size * [master_area $flop_master] + [master_area $gate_master] + [master_area $tie_master]}]

set scan_flops [lmap inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set inst
}]

proc nearest_scan_enable {x y} {
    set best ""
    set best_distance Inf
    foreach inst $::scan_flops {
        lassign [$inst getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $inst
        }
    }
    [$best findITerm SE] getNet
}

set spare_flops 0
set group 0
foreach unit $flop_group_units {
    if {![dict exists $unit_points $unit]} {
        error "no cell of $unit"
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach {x y} [dict get $unit_points $unit] {
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    set unit_x [expr {$sum_x / $count}]
    set unit_y [expr {$sum_y / $count}]
    dict set unit_centres $unit [list $unit_x $unit_y]

    set best ""
    set best_distance Inf
    foreach key $bins {
        if {[info exists taken($key)] || ![room $key $group_area $max_group_bin_density]} continue
        lassign [bin_centre $key] x y
        set distance [expr {hypot($x - $unit_x, $y - $unit_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $key
        }
    }
    if {$best eq ""} {
        error "no bin has room for the spare flops of $unit"
    }
    take $best $group_area

    set tie [new_inst $tie_master spare_g${group}_tielo]
    set low [new_net spare_g${group}_lo]
    [$tie findITerm L] connect $low
    set gate [new_inst $gate_master spare_g${group}_gate]
    set gated [new_net spare_g${group}_clk]
    $gated setSigType CLOCK
    lassign [bin_centre $best] x y
    set scan_enable [nearest_scan_enable $x $y]
    [$gate findITerm CLK] connect $core_clock
    [$gate findITerm ENA] connect $scan_enable
    [$gate findITerm SE] connect $low
    [$gate findITerm GCLK] connect $gated
    set insts [list $tie $gate]
    for {set index 0} {$index < $flop_group_size} {incr index} {
        set flop [new_inst $flop_master spare_g${group}_flop$index]
        [$flop findITerm D] connect $low
        [$flop findITerm SI] connect $low
        [$flop findITerm SE] connect $scan_enable
        [$flop findITerm CLK] connect $gated
        lappend insts $flop
        incr spare_flops
    }
    place_group $insts $best
    puts [format "spare flop group %d beside %s: bin at (%.1f, %.1f) um, %.1f um from its centre" \
        $group $unit [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$best_distance / $dbu}]]
    incr group
}

# Gate clusters
# Clusters go where the logic is, into bins that are at least a quarter full
# and have room. They are taken one at a time, each in the bin of logic that
# lies farthest from every cluster so far, with distances within the unit
# radius counted at the unit weight, so the clusters spread evenly over the
# logic and stand twice as dense beside those units.
set cluster_area [master_area $tie_master]
foreach {type name} $cluster_cells {
    set cluster_area [expr {$cluster_area + [master_area [master $name]]}]
}
set flop_spare_area [expr {[llength $flop_group_units] * $group_area}]
set cluster_count [expr {int(($spare_area_share * $cell_area - $flop_spare_area) / $cluster_area)}]

proc weight {x y} {
    dict for {unit centre} $::unit_centres {
        lassign $centre unit_x unit_y
        if {hypot($x - $unit_x, $y - $unit_y) <= $::unit_radius * $::dbu} {
            return $::unit_weight
        }
    }
    return 1.0
}

set logic_bins [lmap key $bins {
    if {$used($key) / $free($key) < $min_bin_density} continue
    set key
}]
foreach key $logic_bins {
    lassign [bin_centre $key] x y
    set nearest($key) Inf
    set bin_weight($key) [weight $x $y]
}
lassign [dict get $unit_centres [lindex $flop_group_units 0]] start_x start_y
set chosen {}
for {set cluster 0} {$cluster < $cluster_count} {incr cluster} {
    set best ""
    set best_score -1
    foreach key $logic_bins {
        if {[info exists taken($key)] || ![room $key $cluster_area]} continue
        if {[llength $chosen]} {
            set score [expr {$nearest($key) / $bin_weight($key)}]
        } else {
            lassign [bin_centre $key] x y
            set score [expr {1e12 - hypot($x - $start_x, $y - $start_y)}]
        }
        if {$score > $best_score} {
            set best_score $score
            set best $key
        }
    }
    if {$best eq ""} {
        error "only $cluster of $cluster_count spare clusters found a bin with room"
    }
    take $best $cluster_area
    lappend chosen $best
    lassign [bin_centre $best] best_x best_y
    foreach key $logic_bins {
        lassign [bin_centre $key] x y
        set nearest($key) [expr {min($nearest($key), hypot($x - $best_x, $y - $best_y))}]
    }

    set tie [new_inst $tie_master spare_c${cluster}_tielo]
    set low [new_net spare_c${cluster}_lo]
    [$tie findITerm L] connect $low
    set insts [list $tie]
    set counts [dict create]
    foreach {type name} $cluster_cells {
        dict incr counts $type 0
        set inst [new_inst [master $name] spare_c${cluster}_${type}[dict get $counts $type]]
        dict incr counts $type
        foreach iterm [input_pins $inst] {
            $iterm connect $low
        }
        lappend insts $inst
    }
    place_group $insts $best
}
global_connect

set spare_area [expr {$cluster_count * $cluster_area + $flop_spare_area}]
puts [format "%d spare clusters and %d spare flops in %d groups: %.1f um2, %.2f%% of %.1f um2 of standard cells" \
    $cluster_count $spare_flops $group $spare_area [expr {100 * $spare_area / $cell_area}] $cell_area]

estimate_parasitics -placement
read_constraints
check_constraints
check_supplies global

write_db $flow_dir/spares.odb
