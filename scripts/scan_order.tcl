# Scan chain order of a routed layout, written for pattern generation

set settings_only 1
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] scan_trace.tcl]

# The list goes out only when every chain traces cleanly, so that a stale or
# partial order never reaches the tester.
set order_file $::env(SCAN_ORDER_OUT)
file delete $order_file

if {[info exists ::env(IN_DB)] && $::env(IN_DB) ne ""} {
  set layout $::env(IN_DB)
  read_db $layout
} else {
  set layout $::env(DEF)
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $layout
}
set block [ord::get_db_block]

# Trace
set on_chain {}
set failures 0
set records {}
for {set index 0} {$index < $scan_chains} {incr index} {
  set wanted_clock [expr {$index == $cfg_chain ? $cfg_clock : $core_clock}]
  set chain [trace_chain $block $index on_chain]
  set faults [dict get $chain faults]
  set flops [lreverse [dict get $chain flops]]
  set parities [lreverse [dict get $chain parities]]

  set clocks {}
  foreach flop $flops {
    set clock [source_port [[$flop findITerm CLK] getNet]]
    lappend clocks [expr {$clock eq "" ? "none" : $clock}]
  }
  set clock_names [lsort -unique $clocks]
  if {[llength $clock_names] > 1} {
    lappend faults "mixes clocks [join $clock_names {, }]"
  } elseif {[llength $flops] && $clock_names ne $wanted_clock} {
    lappend faults "clocked from '$clock_names', not $wanted_clock"
  }

  set length [llength $flops]
  if {[llength $faults]} {
    incr failures
    puts [format "FAIL  chain %2d  %5d flops  %s" $index $length [join $faults "; "]]
    continue
  }
  puts [format "PASS  chain %2d  %5d flops on %s" $index $length $wanted_clock]

  lappend records "chain $index [dict get $chain start]"
  set position 1
  foreach flop $flops clock $clocks parity $parities {
    lappend records "flop $index $position [$flop getName] $clock [[$flop getMaster] getName] $parity"
    incr position
  }
  lappend records "end $index scan_out\[$index\] $length [expr {[dict get $chain inversions] % 2}]"
}

# Every register on exactly one chain, spare flops aside
set off_chain {}
set spare_flops 0
set spare_records {}
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]} {
    continue
  }
  if {[info exists spare_prefix] && [string match ${spare_prefix}* [$inst getName]]} {
    incr spare_flops
    lappend spare_records "spare [$inst getName] [[$inst getMaster] getName]"
  } elseif {![dict exists $on_chain $inst]} {
    lappend off_chain [$inst getName]
  }
}
if {[info exists spare_prefix]} {
  puts "scan_order: $spare_flops spare flops named $spare_prefix* are outside every chain"
}
if {[llength $off_chain]} {
  incr failures
  puts "FAIL  [llength $off_chain] registers on no chain, such as [join [lrange $off_chain 0 2] {, }]"
} else {
  puts "PASS  [dict size $on_chain] registers, each on one chain"
}

if {$failures} {
  puts "scan_order: $failures failed, no order written"
  exit 1
}

set output [open $order_file w]
puts $output "# Scan chains of [$block getName], from [file tail $layout]"
puts $output "# chain CHAIN SCAN_IN"
puts $output "# flop CHAIN POSITION INSTANCE CLOCK MASTER INVERTED"
puts $output "# end CHAIN SCAN_OUT LENGTH INVERTED"
puts $output "# Position 1 is the flop next to scan_in, and instance names are as in the DEF."
puts $output "# INVERTED is 1 where a bit that the flop takes from SI reaches scan_out"
puts $output "# inverted. On an end record it is the same for a bit entering at scan_in."
if {[llength $spare_records]} {
  puts $output "# spare INSTANCE MASTER: a spare flop, outside every chain, clocked by $core_clock"
}
puts $output [join [concat $records $spare_records] "\n"]
close $output
puts "scan_order: [llength $records] records in $order_file"
exit 0
