# Bad input for the scan shift check: a copy of a stitched netlist in which
# the middle flop of chain 3 takes its SI from its own D net, as if the
# stitcher had mixed up the two pins. It runs in the router with NETLIST and
# NETLIST_OUT set (make check-scan-fails), and the check must then fail
# chain 3.

set settings_only 1
source [file join [file dirname [info script]] .. .. flow settings.tcl]

set chain 3

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $design_top
set block [ord::get_db_block]

# Flops of the chain, from scan-out back to scan-in
set flops {}
set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
  set cell [[$net getFirstOutput] getInst]
  if {[string match SDF* [[$cell getMaster] getName]]} {
    lappend flops $cell
    set net [[$cell findITerm SI] getNet]
  } else {
    set net [[$cell findITerm A] getNet]
  }
}
if {[llength $flops] < 3} {
  error "chain $chain has [llength $flops] flops"
}

# Reconnect
set victim [lindex $flops [expr {[llength $flops] / 2}]]
set scan_input [$victim findITerm SI]
$scan_input disconnect
$scan_input connect [[$victim findITerm D] getNet]
puts "SI of [$victim getName] now on [[[$victim findITerm D] getNet] getName]"

write_verilog $::env(NETLIST_OUT)
