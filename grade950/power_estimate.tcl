# Standard-cell power estimate of a placed or routed database before sign-off
#
# Sign-off measures power on the final database with the activity of its own
# gate simulation of the workload. Before that, this estimate takes from a
# sign-off run's activity only what keeps its name from one netlist to
# another: the ports, the register and latch outputs, the clock gates'
# outputs and the SRAM outputs, which keep their RTL names. OpenSTA
# propagates the rest through the logic. Activities in core_clk's domain
# scale with the clock (NCE_SCALE, such as 950/850); the ports of the APB and
# PCM sides keep theirs. Wires are estimated from placement, on the kit's
# wire RC (the updated kit's for the grade). The figure is an estimate for
# judging steps against each other, calibrated against a database whose
# sign-off power is known; it is not sign-off's power.
#
#   NCE_DB        database
#   NCE_SPEF      a SPEF of that database, in place of the placement estimate (optional)
#   NCE_ACTIVITY  activity.tcl of a sign-off run's activity folder
#   NCE_SCALE     factor on core-domain activities (1.0 keeps them)
#   NCE_SDC       functional constraints of the database's clock
#   NCE_PLATFORM  kit copy (Liberty at TT, setRC.tcl)
#   NCE_OUT       report file

set platform $::env(NCE_PLATFORM)
source $platform/liberty_suppressions.tcl
suppress_message STA 1111
foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_${date}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(NCE_DB)
source $platform/setRC.tcl
set ::env(SIGNOFF_MODE) 1
read_sdc $::env(NCE_SDC)
if {[info exists ::env(NCE_SPEF)] && $::env(NCE_SPEF) ne ""} {
    read_spef $::env(NCE_SPEF)
} else {
    estimate_parasitics -placement
}

# Activities by name, as the sign-off run wrote them (dots for hierarchy)
namespace eval ::so {}
set file [open $::env(NCE_ACTIVITY)]
set lines 0
while {[gets $file line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
        set activity([string map {\\ {}} $name]) [list $density $duty]
        incr lines
    }
}
close $file
if {!$lines} {
    error "no activity in $::env(NCE_ACTIVITY)"
}
set scale $::env(NCE_SCALE)
proc key {object} { string map {\\ {} / .} [get_full_name $object] }

set ports 0
foreach port [get_ports *] {
    set name [key $port]
    if {![info exists activity($name)]} continue
    lassign $activity($name) density duty
    if {![regexp {^(apb_|pcm_|irq)} $name]} {
        set density [expr {$density * $scale}]
    }
    sta::set_power_input_port_activity $port $density $duty
    incr ports
}
set sources [all_registers -output_pins]
foreach inst [get_cells -hierarchical *] {
    set cell [get_property $inst ref_name]
    if {[string match ICG* $cell] || [string match fakeram* $cell]} {
        lappend sources {*}[get_pins -of_objects $inst -filter "direction == output"]
    }
}
set annotated 0
set missing 0
foreach pin $sources {
    set name [key $pin]
    if {![info exists activity($name)]} {
        incr missing
        continue
    }
    lassign $activity($name) density duty
    sta::set_power_pin_activity $pin [expr {$density * $scale}] $duty
    incr annotated
}
set out [open $::env(NCE_OUT) w]
puts $out "database $::env(NCE_DB)"
puts $out "activity $::env(NCE_ACTIVITY), scale $scale: $ports ports, $annotated of [llength $sources] register, clock gate and SRAM outputs annotated, $missing without a sign-off name"
close $out
tee -append -file $::env(NCE_OUT) {report_power -digits 5}
