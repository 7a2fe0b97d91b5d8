# ORFS synthesis settings of the 950 MHz grade, nce_950
#
# The grade's synthesis reads flow/synth.mk with these lines after it (see
# grade950/grade.mk), so a value set here replaces the base's. Only the grade
# reads this file.

# ABC maps for the grade's core period
export ABC_CLOCK_PERIOD_IN_PS = 1052
