# Floorplan: outline, macro columns, pins, keep-outs and taps

source [file join [file dirname [info script]] common.tcl]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram_256x128.lef
read_verilog $flow_dir/synth.v
link_design nce
setup_design
read_constraints
check_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Areas
# Each flop counts at the size of the scan flop that will replace it.
proc master_area {master} {
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

# Outline
# The macro columns fix the height. A south strip is added only where the
# aspect ratio needs it, and the width follows from the utilization.
set total_area [expr {$cell_area + $macro_area}]
set south_strip [expr {max(0.0, sqrt($total_area / ($utilization * $max_aspect_ratio)) - $column_height)}]
if {$south_strip > $max_south_strip} {
    error "a south strip of [format %.1f $south_strip] um is over the $max_south_strip um allowed"
}

# The height steps by 2.16 um, a whole number of rows (0.27 um) and of M4
# tracks (0.048 um), so that the macros' pins from the north edge are on track.
set height_step 2.16
set site_x 0.054
set core_height [expr {ceil(($column_height + $south_strip) / $height_step) * $height_step}]
set core_width [expr {round($total_area / ($utilization * $core_height) / $site_x) * $site_x}]

# Frozen outline
# From RTL freeze the outline is fixed, and a later netlist must still come
# within one point of the starting utilization in it.
if {[info exists frozen_core]} {
    puts "outline from the cell area: [format {%.3f x %.3f} $core_width $core_height] um"
    lassign $frozen_core core_width core_height
    set frozen_utilization [expr {$total_area / ($core_width * $core_height)}]
    if {abs($frozen_utilization - $utilization) > 0.01} {
        error "the frozen outline gives [format %.1f [expr {100 * $frozen_utilization}]]% utilization, not [expr {100 * $utilization}]% +/- 1"
    }
}

set aspect_ratio [expr {max($core_width / $core_height, $core_height / $core_width)}]
if {$aspect_ratio > $max_aspect_ratio} {
    error "aspect ratio [format %.3f $aspect_ratio] is over $max_aspect_ratio"
}

# The die margin keeps the edge rails inside the die, and it is a whole number
# of rows and of M1 to M4 tracks, so that the grids line up with the die's.
set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]
initialize_floorplan -die_area "0 0 $die_width $die_height" \
    -core_area "$die_margin $die_margin [expr {$core_width + $die_margin}] [expr {$core_height + $die_margin}]" \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Macro columns
proc find_macro {name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "(^|/)$name/u_sram\$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one macro $name/u_sram, found [llength $found]"
    }
    return [lindex $found 0]
}

# Pins are on the macro's west edge in R0, and MY turns them east. Columns A
# and D are aligned on the die's edges. Columns B and C are aligned back to
# back, so the narrow activation macros leave their notches on the spine side
# and no logic is caught between them, cut off from both spines.
set columns {
    A MY west {u_wgt0 u_wgt1 u_key}
    B R0 east {u_value u_act0}
    C MY west {u_cb3 u_act1}
    D R0 east {u_cb0 u_cb1 u_cb2}
}
set columns_width 0.0
foreach {column orient align names} $columns {
    set width($column) 0.0
    foreach name $names {
        set width($column) [expr {max($width($column), [[[find_macro $name] getMaster] getWidth] / double($dbu))}]
    }
    set columns_width [expr {$columns_width + $width($column)}]
}
set spine_width [expr {($core_width - $columns_width) / 2}]
if {$spine_width < $min_spine_width} {
    error "spines of [format %.1f $spine_width] um are under $min_spine_width um"
}
set edge(A) $die_margin
set edge(B) [expr {$die_margin + $width(A) + $spine_width + $width(B)}]
set edge(C) [expr {$die_margin + $core_width - $width(D) - $spine_width - $width(C)}]
set edge(D) [expr {$die_margin + $core_width}]
foreach {column orient align names} $columns {
    set top [expr {$die_margin + $core_height}]
    foreach name $names {
        set inst [find_macro $name]
        set master [$inst getMaster]
        set macro_width [expr {[$master getWidth] / double($dbu)}]
        set top [expr {$top - [$master getHeight] / double($dbu)}]
        set x [expr {$align eq "west" ? $edge($column) : $edge($column) - $macro_width}]
        place_macro -macro_name [$inst getName] -location "$x $top" -orientation $orient -exact
        $inst setPlacementStatus LOCKED
        set top [expr {$top - $macro_stack_gap}]
    }
}

# Macro legality
# Each macro lies in the core, on the M4 track grid of its pins, and overlaps no other.
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "[$inst getName] lies outside the core"
    }
    if {[$box yMin] % round(0.048 * $dbu) != 0} {
        error "[$inst getName] is off the M4 track grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "[$inst getName] overlaps [$other getName]"
        }
    }
}

# Pins
# Buses run in index order, each pin on a track of its layer. The clock enters
# at the middle of the south edge.
proc on_track {layer position} {
    set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks [expr {$layer eq $::south_pin_layer ? [$grid getGridX] : [$grid getGridY]}]
    set target [expr {round($position * $::dbu)}]
    foreach track $tracks {
        if {$track >= $target} { return [expr {double($track) / $::dbu}] }
    }
    error "no $layer track at $position"
}
proc place_pin_row {names layer side start pitch} {
    set position [on_track $layer $start]
    foreach name $names {
        switch $side {
            west  { place_pin -pin_name $name -layer $layer -location "0.128 $position" -pin_size {0.256 0.032} -force_to_die_boundary }
            east  { place_pin -pin_name $name -layer $layer -location "[expr {$::die_width - 0.128}] $position" -pin_size {0.256 0.032} -force_to_die_boundary }
            south { place_pin -pin_name $name -layer $layer -location "$position 0.128" -pin_size {0.024 0.256} -force_to_die_boundary }
        }
        set position [expr {$position + $pitch}]
    }
}
proc ports {args} {
    set names {}
    foreach pattern $args {
        set matched [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
        if {![llength $matched]} { error "no port matches $pattern" }
        lappend names {*}$matched
    }
    return $names
}

set west [ports wgt_valid wgt_ready wgt_data*]
place_pin_row $west $edge_pin_layer west [expr {$die_height / 2 - [llength $west] * $edge_pin_pitch / 2}] $edge_pin_pitch

set east [ports code_valid code_ready code_data*]
place_pin_row $east $edge_pin_layer east [expr {$die_height / 2 - [llength $east] * $edge_pin_pitch / 2}] $edge_pin_pitch

set middle [expr {$die_width / 2}]
set south_west [ports scan_in* pcm_clk pcm_rst_n pcm_valid pcm_ready pcm_data* core_rst_n]
set south_east [ports apb_pclk apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot* \
    apb_prdata* apb_pready apb_pslverr irq scan_mode scan_en scan_out*]
place_pin_row $south_west $south_pin_layer south [expr {$middle - [llength $south_west] * $south_pin_pitch}] $south_pin_pitch
place_pin_row core_clk $south_pin_layer south $middle $south_pin_pitch
place_pin_row $south_east $south_pin_layer south [expr {$middle + $south_pin_pitch}] $south_pin_pitch

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED}} {
        error "port [$bterm getName] has no place"
    }
}

# Keep-outs and taps
# Rows are cut round each macro, which keeps cells off its edges.
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Figures
set report [open $report_dir/floorplan.txt w]
puts $report "die_width_um [format %.3f $die_width]"
puts $report "die_height_um [format %.3f $die_height]"
puts $report "core_width_um [format %.3f $core_width]"
puts $report "core_height_um [format %.3f $core_height]"
puts $report "south_strip_um [format %.3f [expr {$core_height - $column_height}]]"
puts $report "spine_width_um [format %.3f $spine_width]"
puts $report "aspect_ratio [format %.3f $aspect_ratio]"
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "utilization [format %.4f [expr {$total_area / ($core_width * $core_height)}]]"
close $report
puts [read [open $report_dir/floorplan.txt]]

write_db $flow_dir/floorplan.odb
