# Scan chain tracing, sourced by the scan scripts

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

# One chain, traced back from its scan-out port. Returns a dict of the flops
# from scan-out back to scan-in, for each flop the parity of the inversions
# between its SI and scan-out, the total inversions, the input port reached
# and the faults. Flops are entered in the caller's on_chain dict.
proc trace_chain {block index on_chain_name} {
  upvar $on_chain_name on_chain
  set faults {}
  set flops {}
  set parities {}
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
      lappend parities [expr {$inversions % 2}]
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
  return [dict create flops $flops parities $parities inversions $inversions start $start faults $faults]
}
