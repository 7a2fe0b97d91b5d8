# Flow settings by stage, in um unless named otherwise

# Floorplan
set utilization 0.56
set column_height 252.0
set max_south_strip 20.0
set max_aspect_ratio 1.3
set min_spine_width 30.0
set macro_halo 2.0
# Stacked macros stand one M4 track apart. Each macro's lowest pin is 0.048 um
# above its bottom edge, and the M4 obstruction of an abutting macro below
# would stand closer to a wire on that pin than the 0.072 um the kit asks.
set macro_stack_gap 0.048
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
# Rows of cuts in each stack from the straps to the mesh, the most that keep
# its M6 pad (0.6 um) under the kit's 0.64 um
set stack_rows 8

# Placement
set place_density 0.55

# Scan
set scan_chains 8
set scan_lockup_cell DLLx1_ASAP7_75t_L
set scan_out_gate AND2x2_ASAP7_75t_L
set scan_strip_height 27.0

# Clock tree
# Tree buffers are LVT, and the tree's wires are estimated on M5.
set clock_buffer BUFx12_ASAP7_75t_L
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_wire_layer M5
set trunk_step 60.0
set region_tolerance_ps 15.0

# Gate copies, stand-in buffers and leaf buffers
# A copy drives the leaf buffers of up to four clusters, 30 um across at
# most, which keeps its load near 15 fF and its slew under the limit below.
# A west spine cluster has a copy or stand-in of its own and no leaf buffer.
set clock_gate_cell ICGx4_ASAP7_75t_L
set gate_cluster_size 16
set gate_cluster_span 30.0
set gate_group_size 4
set gate_group_span 30.0
set ungated_buffer BUFx4_ASAP7_75t_L
set leaf_buffer BUFx4_ASAP7_75t_L
set gate_sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set buffer_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set group_tolerance_ps 4.0
set group_passes 4
set clock_target_quantile 0.8
set delay_buffer BUFx2_ASAP7_75t_L
set delay_threshold_ps 10.0
set delay_rounds 4
# The flow times SS only, where clock slew is higher than at TT. 44 ps here
# left every clock pin under 58 ps at TT on the global-route estimate.
set clock_max_slew_ps 44.0

# SRAM clocks and the slow clocks' root chains
set sram_clock_gate_cell ICGx5_ASAP7_75t_L
set sram_clock_radius 150.0
set sram_clock_trials 8
set slow_clock_chain_limit 16

# Timing repair, in ps
set setup_margin_ps 50
set hold_margin_ps 15

# Routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}
# Nets cross the narrow act0 and act1 macros on M6, the only free horizontal
# layer over them, and their M4 pin edges are half blocked. Those two layers
# keep almost all their tracks, since M6 is little used elsewhere.
set routing_adjustments {M2 0.25 M3 0.25 M4 0.10 M5 0.15 M6 0.05 M7 0.10}
set route_congestion_iterations 30

# Detailed routing starts only from these slacks at global route, in ps
set route_min_setup_ps 0
set route_min_hold_ps -5

# Setup repair after routing, on extracted parasitics
# The frozen design keeps 45.4 ps at SS for the kit update (its measured cost
# of 35.4 ps plus 10). SLVT stays well under the 35% that the specification
# allows, and no swap may take hold at FF under the floor.
set post_route_setup_ps 55
set post_route_hold_floor_ps 10
set post_route_max_slvt 0.30
set post_route_max_swaps 600

# Clock balance by Vt after routing, on extracted parasitics: goals at SS in
# ps, below the targets of 60 ps of core_clk skew and 400 ps of insertion by
# the margin that the ECO (2.2 ps of skew in eco-4) and the final extraction need
set clock_skew_goal_ps 50
set clock_insertion_goal_ps 390
set clock_balance_rounds 200
set clock_balance_depth 3

# Fill
# Each Vt has fillers of its own, since the filler next to a cell must match its implant.
set fill_cells {}
foreach vt {L R SL} {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
