# Flow settings of the 950 MHz grade, nce_950
#
# The grade's flow reads flow/settings.tcl with these lines after it (see
# grade950/grade.mk), so a value set here replaces the base's and every other
# value is the base's. Only the grade reads this file.
