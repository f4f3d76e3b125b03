# Release 1.4: release 1.3.1 with the memory clocks gated, laid out afresh in
# the grade's outline, pins and grid, with spare clusters as in release 1.3

source [file join [file dirname [info script]] spares.tcl]

# Memory clock gates
# Each macro clock pin is driven by its own ICGx8DC from the memory wrappers.
# The clock stage makes each gate its macro's leaf where release 1.3 hangs a
# BUFx12f, fixes it beside its pin, and stops if any macro clock pin has
# another driver (design plan, Low-power revision).
set memory_clock_gate ICGx8DC_ASAP7_75t_L

# Hung on the leaf's parent net, as the plan had it, 12 gates loaded one net
# with 82 fF of clock pins, and the flops below it came up to 60 ps late.
# Each macro's gates therefore get a BUFx12f beside the macro, hung on the
# net above that parent, so a macro loads the tree as release 1.3's leaf
# buffer did and its pins come one buffer and one gate below that net (run
# record r22).
set memory_gate_driver_level 2

# Channel blockages
# The legalizer refuses sites in the row segments between a soft channel
# blockage and the next macro halo: a lone inverter put there moved 20 um,
# and 0.2 um once the blockages were gone (run record r22). The blockages
# serve global placement alone, so placement deletes them after it instead of
# leaving them soft.
set delete_channel_blockages 1

# Spare mix: release 1.3's, with two BUFx4 a cluster, so that a metal fix can
# drive a long net or a large fan-out, which the x2 cells cannot within the
# 60 ps slew limit.
set spare_mix {
  INVx1_ASAP7_75t_L 4
  BUFx2_ASAP7_75t_L 2
  BUFx4_ASAP7_75t_L 2
  NAND2x1_ASAP7_75t_L 4
  NOR2x1_ASAP7_75t_L 4
  AO21x1_ASAP7_75t_L 2
  OA21x2_ASAP7_75t_L 2
  AO22x1_ASAP7_75t_L 2
  OA22x2_ASAP7_75t_L 2
  XOR2x1_ASAP7_75t_L 2
  SDFHx1_ASAP7_75t_L 2
}

# Hold on the input port paths
# Sign-off read hold on the paths from the digest and scan inputs 5.6 ps
# below the router's figure, against about 2 ps elsewhere (run record r22).
# The repair on extracted wires aims that much higher on those registers.
set port_hold_allowance 5
