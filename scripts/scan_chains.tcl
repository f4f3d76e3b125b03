# Scan chains of a netlist, traced back from each scan-out port

set settings_only 1
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] scan_trace.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $design_top
set block [ord::get_db_block]

# Trace
set on_chain {}
set failures 0
set plusargs {}
for {set index 0} {$index < $scan_chains} {incr index} {
  set wanted_clock [expr {$index == $cfg_chain ? $cfg_clock : $core_clock}]
  set chain [trace_chain $block $index on_chain]
  set faults [dict get $chain faults]
  set flops [dict get $chain flops]
  set inversions [dict get $chain inversions]
  set start [dict get $chain start]

  foreach flop $flops {
    set clock [source_port [[$flop findITerm CLK] getNet]]
    if {$clock ne $wanted_clock} {
      lappend faults "[$flop getName] clocked from '$clock'"
      break
    }
  }
  foreach flop $flops {
    if {[source_port [[$flop findITerm SE] getNet]] ne "scan_en"} {
      lappend faults "SE of [$flop getName] is not scan_en"
      break
    }
  }

  set length [llength $flops]
  set invert [expr {$inversions % 2}]
  lappend plusargs "+scan_length_$index=$length" "+scan_invert_$index=$invert"
  if {[llength $faults]} {
    lappend plusargs "+scan_fault_$index"
    incr failures
    puts [format "FAIL  chain %2d  %5d flops on %-7s %s" $index $length $wanted_clock [join $faults "; "]]
  } else {
    puts [format "PASS  chain %2d  %5d flops on %-7s from %s" $index $length $wanted_clock $start]
  }
}

# Full scan: every register on exactly one chain. Spare flops stay outside
# every chain until a change uses them.
set off_chain {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]} {
    if {[info exists spare_prefix] && [string match ${spare_prefix}* [$inst getName]]} {
      incr spare_flops
    } elseif {![dict exists $on_chain $inst]} {
      lappend off_chain [$inst getName]
    }
  }
}
if {[info exists spare_prefix]} {
  puts "NOTE  $spare_flops spare flops named $spare_prefix* are outside every chain"
}
if {[llength $off_chain]} {
  incr failures
  puts "FAIL  [llength $off_chain] registers on no chain, such as [join [lrange $off_chain 0 2] ", "]"
} else {
  puts "PASS  [dict size $on_chain] registers, all on chains"
}

set output [open $::env(PLUSARGS_OUT) w]
puts $output [join $plusargs "\n"]
close $output

if {$failures} {
  puts "scan_chains: $failures failed"
  exit 1
}
exit 0
