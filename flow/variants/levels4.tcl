# Release 1.5: release 1.4's function at four levels in an outline of its own

# Release 1.4's settings: the grade's power grid, spare clusters with the
# channel blockages deleted after global placement, memory clock gates on
# their own BUFx12f, and its spare mix
source [file join [file dirname [info script]] lowpower.tcl]

# Pins
# The derivative has its own outline, so its pins are placed by the
# floorplan's own rule (design plan, Pins), not read from another release.
unset -nocomplain pin_reference_lef

# Clock root delay
# Releases 1.3 and 1.4 held release 1.2's insertion delay with a BUFx12f
# ahead of the root buffer. The derivative has no socket to match.
unset -nocomplain clock_root_delay

# Floorplan
# Outline frozen from the derivative's first synthesis by release 1.0's rule
# (design plan, Outline of the four-level derivative).
set die_area {0 0 203.904 129.06}
set core_area {2.16 2.16 201.744 126.9}

# Port budgets
# The route and finish stages choose the register that the port budgets
# count from on extracted wires. Release 1.4's hold allowance on the
# registers behind input ports covered the gap that the earlier choice left
# (run record r24), so it goes.
set port_reference_on_wires 1
unset -nocomplain port_hold_allowance
