# Power grid: M1 and M2 rails, M5 straps, and an M8 and M9 mesh that carries the block pins

source [file join [file dirname [info script]] common.tcl]
read_db $flow_dir/floorplan.odb
setup_design

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Standard cell grid
# The vias from M5 to M8 pass M6 and M7, whose cuts need more than pdngen's
# default pitch. A full stack under the 1.6 um mesh would leave M6 pads taller
# than the kit's 0.64 um limit and V7 cuts at the very ends of their M7, so
# each stack keeps only the rows of cuts that fit a legal M6 pad, in the
# middle of the crossing.
define_pdn_grid -name core -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing 0.8 -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing 0.8 -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM grid
# M5 straps cross each macro's M4 supply pins and reach the mesh above.
define_pdn_grid -name sram -macro -cells {fakeram7_256x256 fakeram_256x128} -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $stack_rows

pdngen
check_supplies

write_db $flow_dir/grid.odb
