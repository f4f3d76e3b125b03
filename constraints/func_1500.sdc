# Lucuma-HHD 1.5 GHz speed grade, functional mode: release 1.0.1's
# constraints at the grade's core period
source constraints/period_1500.sdc
source constraints/func.sdc
