# Placement: global placement, scan chains by location, detailed placement

source [file join [file dirname [info script]] settings.tcl]

set db [ord::get_db]
set block [ord::get_db_block]

# Global placement
global_placement -density $place_density -timing_driven -routability_driven

# The legalizer takes a partial blockage as a full one, so the channel
# blockages turn soft once global placement has spread the cells. DEF allows
# a blockage to be soft or partial, not both. A configuration that sets
# delete_channel_blockages deletes them instead, because the legalizer also
# refuses the row segments beside a soft one.
foreach blockage [$block getBlockages] {
  if {[info exists delete_channel_blockages] && $delete_channel_blockages} {
    odb::dbBlockage_destroy $blockage
    continue
  }
  $blockage setMaxDensity 0
  $blockage setSoft
}

# Clock domain of each scan flop
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set core_flops {}
set cfg_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port eq $core_clock} {
    lappend core_flops [list $inst $x $y]
  } elseif {$port eq $cfg_clock} {
    lappend cfg_flops [list $inst $x $y]
  } else {
    error "scan flop [$inst getName] is clocked from '$port'"
  }
}

# Each chain covers a band of the core: east along its lower half, back west
# along its upper half, so both ends lie near the scan pins on the west edge.
proc band_order {flops} {
  set flops [lsort -integer -index 2 $flops]
  set half [expr {[llength $flops] / 2}]
  set lower [lsort -integer -increasing -index 1 [lrange $flops 0 [expr {$half - 1}]]]
  set upper [lsort -integer -decreasing -index 1 [lrange $flops $half end]]
  return [lmap flop [concat $lower $upper] {lindex $flop 0}]
}

# A chain must not end on a synchronizer's first stage, whose output would
# then reach a scan-out pin.
proc end_off_synchronizer {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![regexp $::sync_first_stage [[lindex $chain $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "scan chain of synchronizer stages only"
  }
  set last [lindex $chain end]
  lset chain end [lindex $chain $index]
  lset chain $index $last
  return $chain
}

set chains {}
set core_flops [lsort -integer -index 2 $core_flops]
set core_count [llength $core_flops]
for {set chain 0} {$chain < $cfg_chain} {incr chain} {
  set first [expr {$chain * $core_count / $cfg_chain}]
  set last [expr {($chain + 1) * $core_count / $cfg_chain - 1}]
  lappend chains [end_off_synchronizer [band_order [lrange $core_flops $first $last]]]
}
lappend chains [end_off_synchronizer [band_order $cfg_flops]]

# Stitch
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Removes the cells that drive a net, and then any tie cell left driving nothing
proc free_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set cell [$iterm getInst]
    set inputs {}
    foreach pin [$cell getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $cell
    foreach input $inputs {
      if {[llength [$input getBTerms]] == 0 && [llength [$input getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$input getITerms] 0] getInst]
        odb::dbNet_destroy $input
      }
    }
  }
}

set scan_enable [port_net scan_en]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
for {set index 0} {$index < $scan_chains} {incr index} {
  set previous [port_net "scan_in\[$index\]"]
  foreach flop [lindex $chains $index] {
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $previous
    }
  }
  set out_net [port_net "scan_out\[$index\]"]
  free_net $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[[lindex [lindex $chains $index] end] getLocation]
  $buffer setPlacementStatus PLACED
  $buffer setSourceType TIMING
  puts "Scan chain $index: [llength [lindex $chains $index]] flops"
}
global_connect

# Electrical repair, which also builds the scan enable tree
estimate_parasitics -placement
repair_design
global_connect
puts "scan_en drives [llength [$scan_enable getITerms]] pins after repair"

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_wns
report_tns

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
