# Routing congestion of a database, as OpenROAD's GUI shows it
#
# Routes the database globally with the flow's layers and adjustments and
# writes the router's congestion heat map (use over capacity per cell, the
# higher of the two directions) as CSV. OpenROAD fills its heat maps only
# with its GUI running, so this runs under a virtual display:
#   NCE_ROOT=TREE PLATFORM_DIR=KIT NCE_FLOW=FOLDER NCE_THREADS=N NCE_DONT_USE= \
#   NCE_DB=DATABASE NCE_OUT=FILE.csv xvfb-run -a openroad -gui -no_splash -exit wide/congestion_map.tcl
# wide/floorplan_figures.py draws the map and gives its figures.

source [file join $::env(NCE_ROOT) flow common.tcl]
read_db $::env(NCE_DB)
setup_design
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -allow_congestion -congestion_iterations $route_congestion_iterations
gui::dump_heatmap Routing $::env(NCE_OUT)
puts "congestion map written to $::env(NCE_OUT)"
exit
