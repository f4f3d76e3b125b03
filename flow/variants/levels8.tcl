# Eight-level derivative: figures that differ from release 1.0

# Floorplan
# Outline frozen with the derivative's RTL, by the same rule as release 1.0:
# 18,319 um2 of scan-swapped cells and 7,022 um2 of macros at 63% and 1.6:1
# (design plan, Outline of the eight-level derivative).
set die_area {0 0 258.012 163.08}
set core_area {2.16 2.16 255.852 160.92}

# Timing repair after the tree
# At eight levels sign-off read a digest input 2.8 ps worse for hold than the
# router's extraction did (+2.8 against at least +5.6 ps), more than release
# 1.0's allowance of 2 ps, so the repair on extracted wires aims 2 ps higher.
set hold_allowance 4
set hold_repair_margin [expr {$hold_margin + $hold_allowance}]
