# Scan chains of a netlist, traced back from each scan-out port

set settings_only 1
source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $design_top
set block [ord::get_db_block]

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

# Port behind a net, through buffers, inverters and clock gates
proc source_port {net} {
  set seen {}
  while {$net ne "NULL" && ![dict exists $seen $net]} {
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set input "NULL"
    foreach pin {CLK A} {
      set input [[$driver getInst] findITerm $pin]
      if {$input ne "NULL"} {
        break
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Trace
set on_chain {}
set failures 0
set plusargs {}
for {set index 0} {$index < $scan_chains} {incr index} {
  set wanted_clock [expr {$index == $cfg_chain ? $cfg_clock : $core_clock}]
  set faults {}
  set flops {}
  set inversions 0
  set start ""

  set bterm [$block findBTerm "scan_out\[$index\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  while {$net ne "NULL"} {
    set input_port ""
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        set input_port [$port getName]
      }
    }
    if {$input_port ne ""} {
      set start $input_port
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      lappend faults "net [$net getName] has no driver"
      break
    }
    set cell [$driver getInst]
    set pin [[$driver getMTerm] getName]
    if {[is_scan_flop $cell] && $pin eq "QN"} {
      if {[dict exists $on_chain $cell]} {
        lappend faults "[$cell getName] already on chain [dict get $on_chain $cell]"
        break
      }
      dict set on_chain $cell $index
      lappend flops $cell
      incr inversions
      set net [[$cell findITerm SI] getNet]
    } elseif {[is_buffer $cell]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[is_inverter $cell]} {
      incr inversions
      set net [[$cell findITerm A] getNet]
    } else {
      lappend faults "[$cell getName]/$pin ([[$cell getMaster] getName]) drives the chain"
      break
    }
  }
  if {$net eq "NULL"} {
    lappend faults "chain is open"
  } elseif {$start ne "" && $start ne "scan_in\[$index\]"} {
    lappend faults "starts at $start"
  }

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

# Full scan: every register on exactly one chain
set off_chain {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]} {
    if {![dict exists $on_chain $inst]} {
      lappend off_chain [$inst getName]
    }
  }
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
