# Lucuma-HHD 1.5 GHz speed grade, scan shift mode: release 1.0.1's
# constraints, with the bounds at the grade's core period
source constraints/period_1500.sdc
source constraints/shift.sdc
