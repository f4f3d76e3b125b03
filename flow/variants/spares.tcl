# Release 1.3: the 1.5 GHz grade with spare-cell clusters

# The grade's figures. Only its floorplan reads the pin reference, so a
# stage on the routed database runs without one.
if {![info exists ::env(PIN_REFERENCE_LEF)]} {
  set ::env(PIN_REFERENCE_LEF) ""
}
source [file join [file dirname [info script]] grade1500.tcl]

# Spare cells
# One cluster at each point of a 20 um grid over the rows, outside the macro
# halos. The pitch comes from the wire that a changed path can spend on its
# detour at 666 ps (design plan, Spare cells). Every cell is LVT, its inputs
# tied low by the cluster's own tie cell, its output open.
set spare_prefix spare_
set spare_pitch 20.0
set spare_mix {
  INVx1_ASAP7_75t_L 4
  BUFx2_ASAP7_75t_L 2
  NAND2x1_ASAP7_75t_L 4
  NOR2x1_ASAP7_75t_L 4
  AO21x1_ASAP7_75t_L 2
  OA21x2_ASAP7_75t_L 2
  AO22x1_ASAP7_75t_L 2
  OA22x2_ASAP7_75t_L 2
  XOR2x1_ASAP7_75t_L 2
  SDFHx1_ASAP7_75t_L 2
}
set spare_tie_low TIELOx1_ASAP7_75t_L
set spare_tie_high TIEHIx1_ASAP7_75t_L
# A cluster spans this many rows, so that its cells stay within a few um
set spare_cluster_rows 4

# Clock root delay
# The tree of release 1.3 came out about 16 ps shorter at SS and 9 ps at FF
# than release 1.2's, against the 10 ps that the drop-in allows. One BUFx12f
# between the clock port and the root buffer moves every sink by about as
# much (design plan, Spare cells).
set clock_root_delay {BUFx12f_ASAP7_75t_L}
