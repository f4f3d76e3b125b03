# Bad input for the scan order list: a copy of a routed database in which
# the middle flop of chain 3 has its SI pin left open, and the middle flop of
# chain 7 is clocked from the cfg_clk tree. It runs in the router with IN_DB
# and OUT_DB set, and the order script must then fail chains 3 and 7 and the
# registers cut off from chain 3.

set settings_only 1
source [file join [file dirname [info script]] .. .. flow settings.tcl]
source [file join [file dirname [info script]] .. .. scripts scan_trace.tcl]

read_db $::env(IN_DB)
set block [ord::get_db_block]

proc middle_flop {block index} {
  set on_chain {}
  set flops [dict get [trace_chain $block $index on_chain] flops]
  if {[llength $flops] < 3} {
    error "chain $index has [llength $flops] flops"
  }
  return [lindex $flops [expr {[llength $flops] / 2}]]
}

# Open chain 3
set victim [middle_flop $block 3]
[$victim findITerm SI] disconnect
puts "SI of [$victim getName] left open"

# Chain 7 onto the configuration clock
set cfg_net [[[middle_flop $block $cfg_chain] findITerm CLK] getNet]
set victim [middle_flop $block 7]
set clock_pin [$victim findITerm CLK]
$clock_pin disconnect
$clock_pin connect $cfg_net
puts "CLK of [$victim getName] now on [$cfg_net getName]"

write_db $::env(OUT_DB)
