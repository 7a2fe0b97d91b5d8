# Scan replacement: every DFFHQN becomes the SDFH of the same drive and Vt

source [file join [file dirname [info script]] common.tcl]
read_db $flow_dir/grid.odb
setup_design

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_en drives nothing"
}

# SE goes to scan_en. SI stays on the flop's own D net until the chains are
# stitched, so the swap adds no timing path of its own.
set flops [lmap inst [$block getInsts] {
    if {[regexp {^DFFHQNx\d_ASAP7_75t_\w+$} [[$inst getMaster] getName]]} { set inst } else continue
}]
foreach inst $flops {
    regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $master $name]
    foreach pin {D CLK QN} {
        [$scan_flop findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan_flop findITerm SI] connect [dict get $nets D]
    [$scan_flop findITerm SE] connect $scan_enable
}
global_connect
puts "replaced [llength $flops] flops"

# No plain flop may be left
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]] && ![regexp {^DFFASRHQN} [[$inst getMaster] getName]]} {
        error "[$inst getName] is a [[$inst getMaster] getName] with no scan twin"
    }
}

read_constraints
check_constraints
check_supplies

write_db $flow_dir/scan.odb
