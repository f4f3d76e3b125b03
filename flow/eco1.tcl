# Release 1.0.1: statistics cleared by a register write, as an ECO on release
# 1.0's routed database

set ::clock_tree_built 1
set timing_corners {slow fast typical}
source [file join [file dirname [info script]] settings.tcl]

set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set final [file rootname $::env(OUT_DB)]
set prefix eco1

# Cells of the patch
set inverter INVx1_ASAP7_75t_L
set buffer BUFx2_ASAP7_75t_L
set keep_driver INVx3_ASAP7_75t_L
set nor3 NOR3x1_ASAP7_75t_L
set and4 AND4x1_ASAP7_75t_L
set and3 AND3x1_ASAP7_75t_L
set gate_and AND2x2_ASAP7_75t_L
set gate_nor NOR2x1_ASAP7_75t_L
set gate_or AO21x1_ASAP7_75t_L

# Statistics: address offset from 0x080, width, and the event registers that
# a clear keeps, bit for bit from bit 0. MAX_LATENCY keeps the latency sample
# qualified by its event register.
set statistics {
  digests         0 32 {u_regs.digest_event}
  epochs          1 32 {u_regs.epoch_event}
  exports         2 32 {u_regs.export_event}
  overruns        3 32 {u_regs.overrun_event}
  key_writes      4 32 {u_regs.accepted_count[0] u_regs.accepted_count[1] u_regs.accepted_count[2] u_regs.accepted_count[3]}
  key_writes_lost 5 32 {u_regs.lost_count[0] u_regs.lost_count[1] u_regs.lost_count[2] u_regs.lost_count[3]}
  max_latency     6 5  {u_regs.latency_sample[0] u_regs.latency_sample[1] u_regs.latency_sample[2] u_regs.latency_sample[3] u_regs.latency_sample[4]}
}

# Registers and their nets
# Synthesis keeps register names with a suffix for the flop's kind, and every
# scan flop drives only QN, so each register gives its complement.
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

# Placement of new cells
# A new cell starts on its load, and the legalizer moves it to the nearest
# free sites. Every cell of the release stays where it is.
set added {}
proc add_cell {master_name name x y} {
  set master [$::db findMaster $master_name]
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

proc location {inst} {
  return [$inst getLocation]
}

# Nets whose pins change lose their wires and are routed again.
set touched_nets {}
proc touch {net} {
  dict set ::touched_nets [$net getName] $net
}

# Timing and wires before the change
foreach corner {slow fast} {
  read_spef -corner $corner [file dirname $::env(IN_DB)]/6_final_$corner.spef
}
report_stage_figures eco1_start
set start_setup [worst_slack -max -corner slow]
set start_hold [worst_slack -min -corner fast]
set statistic_pins [get_pins {u_regs.digests*/D u_regs.epochs*/D u_regs.exports*/D u_regs.overruns*/D
  u_regs.key_writes*/D u_regs.max_latency*/D}]
report_checks -path_delay max -corner slow -to $statistic_pins -group_path_count 5 -format end
report_checks -path_delay min -corner fast -to $statistic_pins -group_path_count 5 -format end

remove_fillers
global_route -start_incremental

# Write decode
# write = request_sync & ~acknowledge & ~reset & write_enable, and the address
# is 0x080 to 0x086: bit 7 set, bits 9, 8 and 6 to 3 clear.
set decode_at [location [register u_regs.acknowledge]]
lassign $decode_at decode_x decode_y

set not_request [complement_net u_regs.u_request_sync.sync_out]
set not_write_enable [complement_net u_regs.u_cfg_port.write_enable]
set not_acknowledge [complement_net u_regs.acknowledge]
set not_reset [complement_net u_reset_sync.reset]
foreach bit {0 1 2 3 4 5 6 7 8 9} {
  set not_address($bit) [complement_net "u_regs.u_cfg_port.address\[$bit\]"]
}

set upper_ones [add_net ${prefix}_upper_ones]
set cell [add_cell $nor3 ${prefix}_upper_ones_nor $decode_x $decode_y]
[$cell findITerm A] connect $not_request
[$cell findITerm B] connect $not_write_enable
[$cell findITerm C] connect $not_address(7)
[$cell findITerm Y] connect $upper_ones

set handshake_idle [add_net ${prefix}_handshake_idle]
set cell [add_cell $and4 ${prefix}_handshake_idle_and $decode_x $decode_y]
[$cell findITerm A] connect $not_acknowledge
[$cell findITerm B] connect $not_reset
[$cell findITerm C] connect $not_address(9)
[$cell findITerm D] connect $not_address(8)
[$cell findITerm Y] connect $handshake_idle

set upper_zeros [add_net ${prefix}_upper_zeros]
set cell [add_cell $and4 ${prefix}_upper_zeros_and $decode_x $decode_y]
[$cell findITerm A] connect $not_address(6)
[$cell findITerm B] connect $not_address(5)
[$cell findITerm C] connect $not_address(4)
[$cell findITerm D] connect $not_address(3)
[$cell findITerm Y] connect $upper_zeros

set statistic_write [add_net ${prefix}_statistic_write]
set cell [add_cell $and3 ${prefix}_statistic_write_and $decode_x $decode_y]
[$cell findITerm A] connect $upper_ones
[$cell findITerm B] connect $handshake_idle
[$cell findITerm C] connect $upper_zeros
[$cell findITerm Y] connect $statistic_write

# The low address bits drive the read multiplexer of the release, so each
# gets one buffer, and the eight decode loads hang on the buffer. Loaded
# directly, address[0]'s flop slowed the read path by 62 ps (run E2).
foreach bit {0 1 2} {
  set low_address($bit) [add_net ${prefix}_not_address_$bit]
  set cell [add_cell $buffer ${prefix}_not_address_buf_$bit $decode_x $decode_y]
  [$cell findITerm A] connect $not_address($bit)
  [$cell findITerm Y] connect $low_address($bit)

  set address($bit) [add_net ${prefix}_address_$bit]
  set cell [add_cell $inverter ${prefix}_address_inv_$bit $decode_x $decode_y]
  [$cell findITerm A] connect $low_address($bit)
  [$cell findITerm Y] connect $address($bit)
}
foreach net [concat $not_request $not_write_enable $not_acknowledge $not_reset [lmap bit {0 1 2 3 4 5 6 7 8 9} {set not_address($bit)}]] {
  touch $net
}

# Clears
# keep_NAME is low in the cycle of a write to the statistic's address.
foreach {name offset width events} $statistics {
  set first [register "u_regs.$name\[0\]"]
  lassign [location $first] x y

  set clear [add_net ${prefix}_clear_$name]
  set cell [add_cell $and4 ${prefix}_clear_${name}_and $x $y]
  [$cell findITerm A] connect $statistic_write
  foreach bit {0 1 2} pin {B C D} {
    if {($offset >> $bit) & 1} {
      [$cell findITerm $pin] connect $address($bit)
    } else {
      [$cell findITerm $pin] connect $low_address($bit)
    }
  }
  [$cell findITerm Y] connect $clear

  set keep($name) [add_net ${prefix}_keep_$name]
  set cell [add_cell $keep_driver ${prefix}_keep_${name}_inv $x $y]
  [$cell findITerm A] connect $clear
  [$cell findITerm Y] connect $keep($name)
}

# Next state of each statistic bit
# The release's next-state net now feeds the new gate, which drives D. Bits
# above the event's width take next & keep. The low bits take
# (next & keep) | (event & ~keep), so an event in the clear's cycle starts the
# new count; MAX_LATENCY's event is the sample qualified by its valid bit.
set not_latency_event [complement_net u_regs.latency_event]
touch $not_latency_event
foreach {name offset width events} $statistics {
  for {set bit 0} {$bit < $width} {incr bit} {
    set flop [register "u_regs.$name\[$bit\]"]
    lassign [location $flop] x y
    set d_pin [$flop findITerm D]
    set next [$d_pin getNet]
    touch $next
    $d_pin disconnect
    set gated [add_net ${prefix}_${name}_d_$bit]

    if {$bit < [llength $events]} {
      set not_event [complement_net [lindex $events $bit]]
      touch $not_event
      set kept [add_net ${prefix}_${name}_kept_$bit]
      if {$name eq "max_latency"} {
        set cell [add_cell $nor3 ${prefix}_${name}_kept_nor_$bit $x $y]
        [$cell findITerm A] connect $not_event
        [$cell findITerm B] connect $not_latency_event
        [$cell findITerm C] connect $keep($name)
      } else {
        set cell [add_cell $gate_nor ${prefix}_${name}_kept_nor_$bit $x $y]
        [$cell findITerm A] connect $not_event
        [$cell findITerm B] connect $keep($name)
      }
      [$cell findITerm Y] connect $kept
      set cell [add_cell $gate_or ${prefix}_${name}_d_ao_$bit $x $y]
      [$cell findITerm A1] connect $next
      [$cell findITerm A2] connect $keep($name)
      [$cell findITerm B] connect $kept
    } else {
      set cell [add_cell $gate_and ${prefix}_${name}_d_and_$bit $x $y]
      [$cell findITerm A] connect $next
      [$cell findITerm B] connect $keep($name)
    }
    [$cell findITerm Y] connect $gated
    $d_pin connect $gated
  }
}
puts "ECO: [llength $added] cells added, [dict size $touched_nets] release nets reconnected"

# Supplies of the new cells
global_connect

# Legal places for the new cells alone
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0} {
    continue
  }
  dict set held $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {inst status} $held {
  $inst setPlacementStatus $status
}
check_placement -verbose

# Timing at placement, on estimated wires
estimate_parasitics -placement
report_stage_figures eco1_placed
report_checks -path_delay max -corner slow -through [get_pins ${prefix}_*/Y] -group_path_count 5 -format end
report_checks -path_delay min -corner fast -through [get_pins ${prefix}_*/Y] -group_path_count 5 -format end

# Wires of the touched nets
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc ${final}_route_drc.rpt -verbose 1

# Timing of the new paths on extracted wires, repaired only where they miss
add_macro_hold_allowance
run_hook route_repair
check_antennas -report_file ${final}_antenna.rpt

# Fill, supplies and checks
filler_placement $fill_cells
global_connect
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

# Timing on extracted wires, with the new paths on their own
report_stage_figures eco1
puts [format "ECO timing: setup WNS %.1f ps before, %.1f after; hold WNS %.1f ps before, %.1f after" \
  $start_setup [worst_slack -max -corner slow] $start_hold [worst_slack -min -corner fast]]
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay max -corner slow -through [get_pins ${prefix}_*/Y] -group_path_count 5 -format end
report_checks -path_delay min -corner fast -through [get_pins ${prefix}_*/Y] -group_path_count 5 -format end
report_checks -path_delay max -corner slow -through [get_pins ${prefix}_*/Y] -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
