# Flow settings of the 950 MHz grade, nce_950
#
# The grade's flow reads flow/settings.tcl with these lines after it (see
# grade950/grade.mk), so a value set here replaces the base's and every other
# value is the base's. Only the grade reads this file.

# Clock tree
# An early group takes its top cell's RVT twin before a delay buffer
# (grade950/flow/cts.tcl.patch), which uses one round of the early-group
# loop, so the loop gets one more.
set delay_rounds 5

# Setup repair after routing: the grade's floor at SS is +10 ps and it needs
# no kit-update margin, so the repair by Vt aims 15 ps above the floor, for
# the difference between the flow's extraction and sign-off's.
set post_route_setup_ps 25

# Clock balance by Vt after routing: 4 ps under the grade's 52 ps of skew
set clock_skew_goal_ps 48
