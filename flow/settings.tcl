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
# Core width and height frozen at RTL freeze, from the synthesis of 40ae963
set frozen_core {243.108 252.720}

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

# Scan
set scan_chains 8
set scan_lockup_cell DLLx1_ASAP7_75t_L
set scan_band_height 5.4

# Clock tree
# Tree buffers are LVT, and the tree's wires are estimated on M5.
set clock_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set sram_clock_radius 40.0

# Timing repair, in ps
set setup_margin_ps 50
set hold_margin_ps 15

# Routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}
