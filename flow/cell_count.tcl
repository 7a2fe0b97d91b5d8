# Cells and area of each unit of the synthesized netlist

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram_256x128.lef
read_verilog $::env(NCE_FLOW)/synth.v
suppress_message ORD 2011
link_design -hier nce

set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# Leaf cells, flops and standard cell area below a module, macros apart
proc count {module} {
    set cells 0
    set flops 0
    set area 0.0
    foreach inst [$module getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        incr cells
        if {[$master isSequential]} { incr flops }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
    }
    foreach child [$module getChildren] {
        lassign [count [$child getMaster]] child_cells child_flops child_area
        incr cells $child_cells
        incr flops $child_flops
        set area [expr {$area + $child_area}]
    }
    return [list $cells $flops $area]
}

set top [[ord::get_db_block] getTopModule]
set report [open $::env(NCE_FLOW)/reports/synth_cells.txt w]
puts $report [format "%-16s %-20s %8s %8s %10s" unit module cells sequential area_um2]
set units {}
foreach child [$top getChildren] {
    lappend units [list [$child getName] [[$child getMaster] getName] {*}[count [$child getMaster]]]
}
set glue 0
set glue_flops 0
set glue_area 0.0
foreach inst [$top getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr glue
    if {[$master isSequential]} { incr glue_flops }
    set glue_area [expr {$glue_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
lappend units [list (top) nce $glue $glue_flops $glue_area]
set total 0
set total_flops 0
set total_area 0.0
foreach unit [lsort -integer -decreasing -index 2 $units] {
    lassign $unit name module cells flops area
    regsub {\$.*} $module {} module
    puts $report [format "%-16s %-20s %8d %8d %10.1f" $name $module $cells $flops $area]
    incr total $cells
    incr total_flops $flops
    set total_area [expr {$total_area + $area}]
}
puts $report [format "%-16s %-20s %8d %8d %10.1f" total "" $total $total_flops $total_area]
close $report
puts [read [open $::env(NCE_FLOW)/reports/synth_cells.txt]]
