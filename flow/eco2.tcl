# Release 1.3.1: epoch lengths reset to 2^18 and PARAMS reads the metal
# revision, as a metal-only ECO on release 1.3's routed database

set ::clock_tree_built 1
set timing_corners {slow fast typical}
source [file join [file dirname [info script]] settings.tcl]

set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set final [file rootname $::env(OUT_DB)]

# The change
set length_reset_before 1048576
set length_reset_after 262144
set metal_revision 1
set params_address 0x004
set length_registers {u_regs.length_staging u_regs.length_active}

# Registers
# Synthesis keeps register names with a suffix for the flop's kind, and
# every scan flop drives only QN. Brackets in instance names are escaped.
proc register {name} {
  set name [string map {[ \\[ ] \\]} $name]
  set found {}
  foreach inst [$::block getInsts] {
    if {[string first "$name\$" [$inst getName]] == 0 && [$inst findITerm CLK] ne "NULL"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "register $name matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc complement_net {name} {
  set net [[[register $name] findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "register $name drives no net"
  }
  return $net
}

# Driver of a net, through buffers
proc logic_driver {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "net [$net getName] has no driver"
    }
    set cell [$driver getInst]
    if {![string match BUF* [[$cell getMaster] getName]]} {
      return $cell
    }
    set net [[$cell findITerm A] getNet]
  }
}

proc location {inst} {
  return [$inst getLocation]
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# Nets whose pins change lose their wires and are routed again.
set touched_nets {}
proc touch {net} {
  dict set ::touched_nets [$net getName] $net
}

# Spares
# A spare is free while its output is open. The nearest free one of a kind is
# taken. Its inputs leave the cluster's low tie as they are connected, and an
# input that must be high moves to the cluster's high tie.
set used_spares {}
proc take_spare {master_name x y purpose} {
  set best ""
  set best_distance 0
  foreach inst [$::block getInsts] {
    if {![string match ${::spare_prefix}* [$inst getName]] || [[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {[[output_pin $inst] getNet] ne "NULL"} {
      continue
    }
    lassign [$inst getLocation] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free spare $master_name left"
  }
  $best setDoNotTouch 0
  lappend ::used_spares [list $best $purpose]
  puts [format "ECO: %-16s %-32s %.1f um from its loads" $purpose [$best getName] \
    [expr {double($best_distance) / [$::block getDefUnits]}]]
  return $best
}

proc cluster_tie {inst level} {
  set cluster [regsub {_[a-z0-9]+_[0-9]+$} [$inst getName] ""]
  set net [$::block findNet ${cluster}_$level]
  if {$net eq "NULL"} {
    error "spare [$inst getName] has no $level tie net"
  }
  return $net
}

# The tie nets are kept from repair, so each is opened for the change and
# closed again.
proc strap {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
  }
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
  touch $net
}

proc drive {inst name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  [output_pin $inst] connect $net
  touch $net
  return $net
}

# Timing before the change
foreach corner {slow fast} {
  read_spef -corner $corner [file dirname $::env(IN_DB)]/6_final_$corner.spef
}
report_stage_figures eco2_start
set start_setup [worst_slack -max -corner slow]
set start_hold [worst_slack -min -corner fast]

global_route -start_incremental

# Core reset, both senses
# The reset register drives its complement through a buffer tree, and some
# of the tree's nets carry the reset itself. Each changed flop takes the
# nearest net of the sense it needs.
set reset_nets {0 {} 1 {}}
set frontier [list [list [complement_net u_reset_sync.reset] 1]]
for {set depth 0} {$depth < 6 && [llength $frontier]} {incr depth} {
  set next {}
  foreach entry $frontier {
    lassign $entry net inverted
    dict lappend reset_nets [expr {!$inverted}] $net
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      set master [[$cell getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} $master]} {
        continue
      }
      set output [$cell findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend next [list [$output getNet] [expr {[string match INV* $master] ? !$inverted : $inverted}]]
      }
    }
  }
  set frontier $next
}
puts "ECO: [llength [dict get $reset_nets 1]] nets carry the core reset, [llength [dict get $reset_nets 0]] its complement"

proc nearest_reset {level x y} {
  set best ""
  foreach net [dict get $::reset_nets $level] {
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net]
      }
    }
  }
  if {$best eq ""} {
    error "no net carries the core reset at level $level"
  }
  return [lindex $best 1]
}

# Epoch lengths
# Each length flop sits behind a clock gate that the reset opens, so its D
# net is the reset value while the reset is high and the next length
# otherwise. A bit whose reset value falls is ANDed with the reset's
# complement (OA21 with A2 left on the low tie), and a bit whose reset value
# rises is ORed with the reset (AO21 with A2 moved to the high tie).
set changed_bits [expr {$length_reset_before ^ $length_reset_after}]
foreach name $length_registers {
  for {set bit 0} {$bit < 31} {incr bit} {
    if {!(($changed_bits >> $bit) & 1)} {
      continue
    }
    set flop [register "$name\[$bit\]"]
    lassign [location $flop] x y
    set d_pin [$flop findITerm D]
    set next [$d_pin getNet]
    touch $next
    $d_pin disconnect
    set label "[lindex [split $name .] end]\[$bit\]"
    if {($length_reset_after >> $bit) & 1} {
      set gate [take_spare AO21x1_ASAP7_75t_L $x $y "$label set"]
      strap $gate A1 [nearest_reset 1 $x $y]
      strap $gate A2 [cluster_tie $gate high]
      strap $gate B $next
    } else {
      set gate [take_spare OA21x2_ASAP7_75t_L $x $y "$label clear"]
      strap $gate A1 $next
      strap $gate B [nearest_reset 0 $x $y]
    }
    $d_pin connect [drive $gate eco2_[string map {. _ [ _ ] {}} $name]_$bit]
  }
}

# PARAMS decode
# The held address is 0x004: bit 2 set, the other nine clear. The address
# flops give each bit's complement, so clear bits are ANDed directly and the
# set bit enters a NOR.
if {$params_address != 0x004} {
  error "the decode below is written for PARAMS at 0x004"
}
foreach bit {0 1 2 3 4 5 6 7 8 9} {
  set not_address($bit) [complement_net "u_regs.u_cfg_port.address\[$bit\]"]
}
set hold_flop [register "u_regs.read_hold\[8\]"]
lassign [location $hold_flop] hold_x hold_y
lassign [location [register "u_regs.u_cfg_port.address\[0\]"]] address_x address_y
set decode_x [expr {($hold_x + $address_x) / 2}]
set decode_y [expr {($hold_y + $address_y) / 2}]

set pairs {}
foreach {first second} {0 1 3 4 5 6 7 8} {
  set gate [take_spare NAND2x1_ASAP7_75t_L $decode_x $decode_y "address $first $second"]
  strap $gate A $not_address($first)
  strap $gate B $not_address($second)
  lappend pairs [drive $gate eco2_address_${first}_${second}]
}
set quads {}
foreach {first second} $pairs {
  set gate [take_spare NOR2x1_ASAP7_75t_L $decode_x $decode_y "address quad"]
  strap $gate A $first
  strap $gate B $second
  lappend quads [drive $gate eco2_address_quad_[llength $quads]]
}
set gate [take_spare NAND2x1_ASAP7_75t_L $decode_x $decode_y "address low eight"]
strap $gate A [lindex $quads 0]
strap $gate B [lindex $quads 1]
set not_low_eight [drive $gate eco2_address_not_low_eight]
set gate [take_spare NOR2x1_ASAP7_75t_L $hold_x $hold_y "address bit 2"]
strap $gate A $not_low_eight
strap $gate B $not_address(2)
set nine_bits [drive $gate eco2_address_nine_bits]

# Read data of PARAMS
# Each read_hold bit's D logic takes its read data on one input that no other
# bit shares and that does not come back from its own flop. The revision's
# bits are ORed into that input.
proc read_data_pin {bit} {
  set driver [logic_driver [[[register "u_regs.read_hold\[$bit\]"] findITerm D] getNet]]
  set own [[[register "u_regs.read_hold\[$bit\]"] findITerm QN] getNet]
  set shared {}
  for {set other 0} {$other < 32} {incr other} {
    if {$other == $bit} {
      continue
    }
    set other_driver [logic_driver [[[register "u_regs.read_hold\[$other\]"] findITerm D] getNet]]
    foreach iterm [$other_driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        dict set shared [[$iterm getNet] getName] 1
      }
    }
  }
  set pins {}
  foreach iterm [$driver getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[dict exists $shared [$net getName]]} {
      continue
    }
    set source [$net getFirstOutput]
    if {$source ne "NULL" && [[$source getInst] findITerm A] ne "NULL"
        && [[[$source getInst] findITerm A] getNet] eq $own} {
      continue
    }
    lappend pins $iterm
  }
  if {[llength $pins] != 1} {
    error "read_hold\[$bit\]: [llength $pins] candidate read data pins on [$driver getName]"
  }
  return [lindex $pins 0]
}

for {set bit 0} {$bit < 8} {incr bit} {
  if {!(($metal_revision >> $bit) & 1)} {
    continue
  }
  set pin [read_data_pin [expr {8 + $bit}]]
  set read_data [$pin getNet]
  puts "ECO: read_hold\[[expr {8 + $bit}]\] takes its read data on [[$pin getInst] getName]/[[$pin getMTerm] getName]"
  touch $read_data
  $pin disconnect
  set gate [take_spare AO21x1_ASAP7_75t_L $hold_x $hold_y "params bit [expr {8 + $bit}]"]
  strap $gate A1 $nine_bits
  strap $gate A2 $not_address(9)
  strap $gate B $read_data
  $pin connect [drive $gate eco2_read_data_[expr {8 + $bit}]]
}
foreach bit {0 1 2 3 4 5 6 7 8 9} {
  touch $not_address($bit)
}
puts "ECO: [llength $used_spares] spares used, [dict size $touched_nets] nets touched"

# Routing of the touched nets
# Every cell keeps its master, place and orientation. Only the touched nets
# lose their wires, and the router joins them again on M1 to M7.
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc ${final}_route_drc.rpt -verbose 1
foreach entry $used_spares {
  [lindex $entry 0] setDoNotTouch 1
}

# Checks
check_placement -verbose
run_hook finish_checks
foreach report [list ${final}_route_drc.rpt ${final}_drc.rpt] {
  if {[file exists $report] && [file size $report] > 0} {
    error "router markers left in $report"
  }
}

# Database, netlist and constraints
write_db $::env(OUT_DB)
write_def $final.def
write_verilog $final.v
write_sdc $final.sdc

# Parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
foreach corner $timing_corners {
  write_spef ${final}_$corner.spef
  read_spef -corner $corner ${final}_$corner.spef
}

# Timing on extracted wires, with the paths through the used spares
report_stage_figures eco2
puts [format "ECO timing: setup WNS %.1f ps before, %.1f after; hold WNS %.1f ps before, %.1f after" \
  $start_setup [worst_slack -max -corner slow] $start_hold [worst_slack -min -corner fast]]
set spare_outputs {}
foreach entry $used_spares {
  lappend spare_outputs [[lindex $entry 0] getName]/Y
}
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay max -corner slow -through [get_pins $spare_outputs] -group_path_count 10 -format end
report_checks -path_delay min -corner fast -through [get_pins $spare_outputs] -group_path_count 10 -format end
report_checks -path_delay max -corner slow -through [get_pins $spare_outputs] -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
