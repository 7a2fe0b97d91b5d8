# Flow settings of the wide-outline derivative, nce_wide
#
# The derivative's flow reads flow/settings.tcl with these lines after it (see
# wide/wide.mk), so a value set here replaces the base's and every other value
# is the base's. Only the derivative reads this file.

# Floorplan
# Two stacked macros and their gap take 168.1 um of the slot's height, and
# the band under the columns is what the aspect ratio leaves.
set column_height 168.1
set max_south_strip 60.0
# The slot's core, 101 steps of 2.16 um high
set frozen_core {281.610 218.160}

# Macro arrangements, west to east (wide/flow/floorplan.tcl.patch). A column
# is {name orientation macros}, macros from the north edge down; R0 faces the
# pins west and MY east. Each "spine" is a spine, and each capture group of
# the RTL faces one spine: the weights, K and V; the four codebooks; the two
# activation memories with the code port.
#   act_east  the plan's first arrangement: weights on the west edge, the
#             codebooks' facing pair in the centre, the activations alone on
#             the east spine beside the code port
#   act_west  the activations alone on a spine along the west edge, the
#             weights and caches next, the codebooks' pair against the east edge
set wide_arrangements {
    act_east {
        {A MY {u_wgt0 u_wgt1}} spine {B R0 {u_key u_value}} {C MY {u_cb0 u_cb1}}
        spine {D R0 {u_cb2 u_cb3}} {E MY {u_act0 u_act1}} spine
    }
    act_west {
        spine {E R0 {u_act0 u_act1}} {A MY {u_wgt0 u_wgt1}} spine {B R0 {u_key u_value}}
        {C MY {u_cb0 u_cb1}} spine {D R0 {u_cb2 u_cb3}}
    }
}
# act_west, chosen on the comparison at global route (run record "Wide-outline
# derivative"): no setup endpoint under +50 ps against one, 4,341 hold buffers
# at the tree stage against 5,674, local density 69.3% against 72.4%, and the
# core clock 34 ps earlier at SS
set wide_arrangement act_west

# Clock tree
# An early group takes its top cell's RVT twin before a delay buffer
# (wide/flow/cts.tcl.patch, as the 950 MHz grade's tree stage), which uses one
# round of the early-group loop, so the loop gets one more.
set delay_rounds 5

# Setup repair after routing: the derivative's floor at SS is +10 ps and it
# needs no kit-update margin, so the repair by Vt aims 15 ps above the floor,
# for the difference between the flow's extraction and sign-off's.
set post_route_setup_ps 25
