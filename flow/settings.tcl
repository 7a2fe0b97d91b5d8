# Flow settings by stage, in um unless named otherwise

# Floorplan
set utilization 0.56
set column_height 252.0
set max_south_strip 20.0
set max_aspect_ratio 1.3
set min_spine_width 30.0
set macro_halo 2.0
set tap_distance 25
set die_margin 2.16

# Pins
set edge_pin_layer M6
set south_pin_layer M5
set edge_pin_pitch 0.512
set south_pin_pitch 0.480

# Power grid
set strap_pitch 10.8
set mesh_pitch 21.6
set mesh_width 1.6

# Placement
set place_density 0.55

# Routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}
