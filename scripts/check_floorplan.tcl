# Floorplan and scan check of the placed design (openroad -exit)

set settings_only 1
source [file join [file dirname [info script]] .. flow settings.tcl]

set placed_def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/pnr/4_place.def"}]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $placed_def

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_llx [expr {[$core xMin] / $dbu}]
set core_lly [expr {[$core yMin] / $dbu}]
set core_urx [expr {[$core xMax] / $dbu}]
set core_ury [expr {[$core yMax] / $dbu}]
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]

set failures 0
proc result {item passed detail} {
  if {$passed} {
    puts [format "PASS  %-22s %s" $item $detail]
  } else {
    puts [format "FAIL  %-22s %s" $item $detail]
    incr ::failures
  }
}

proc box_um {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $::dbu}}]
}

# Outline frozen with the RTL
set die_found [box_um $die]
set core_found [box_um $core]
set outline_moved 0
foreach found [concat $die_found $core_found] wanted [concat $die_area $core_area] {
  if {abs($found - $wanted) > 0.5 / $dbu} {
    set outline_moved 1
  }
}
result outline [expr {!$outline_moved}] \
  [format "die %s, core %s um; frozen die %s, core %s um" [lmap value $die_found {format %.3f $value}] \
    [lmap value $core_found {format %.3f $value}] $die_area $core_area]

# Utilization at placement start, against the frozen outline
# Cells that placement added (SOURCE TIMING) and taps (SOURCE DIST) are left
# out, which gives the scan-swapped netlist that the outline was sized for.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$inst getSourceType] ni {TIMING DIST}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
result utilization [expr {abs($utilization - 100 * $core_utilization) <= 1.0}] \
  [format "%.1f%% at placement start (cells %.0f um2, macros %.0f um2), target %.0f%%" \
    $utilization $cell_area $macro_area [expr {100 * $core_utilization}]]

# Aspect ratio
set aspect [expr {$core_width / $core_height}]
result aspect_ratio [expr {abs($aspect - $core_aspect) <= 0.05 * $core_aspect}] \
  [format "core %.2f x %.2f um, %.2f:1" $core_width $core_height $aspect]

# Halos, row cuts and channel blockages
set missing_halo {}
set rows_under {}
foreach inst $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [$halo xMin] < $macro_halo * $dbu - 1} {
    lappend missing_halo [$inst getName]
  }
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] rx1 ry1 rx2 ry2
    if {$rx1 < $x2 + $macro_halo - 0.01 && $rx2 > $x1 - $macro_halo + 0.01
        && $ry1 < $y2 + $macro_halo - 0.01 && $ry2 > $y1 - $macro_halo + 0.01} {
      lappend rows_under [$row getName]
    }
  }
}
set blockages [llength [$block getBlockages]]
set counter_macros [llength [lsearch -all -inline -exact [lmap inst $macros {[$inst getMaster] getName}] $counter_master]]
set channels_expected [expr {$counter_macros / 4 + 1}]
set blockages_kept [expr {$blockages >= $channels_expected}]
set blockage_text "$blockages channel blockages of $channels_expected"
# A configuration whose placement deletes the channel blockages after global
# placement must have none left in the placed design.
if {[info exists delete_channel_blockages] && $delete_channel_blockages} {
  set blockages_kept [expr {$blockages == 0}]
  set blockage_text "$blockages channel blockages left of none, deleted after global placement"
}
result keepouts [expr {[llength $missing_halo] == 0 && [llength $rows_under] == 0 && $blockages_kept}] \
  "[llength $missing_halo] macros without a ${macro_halo} um halo, [llength $rows_under] rows inside a halo, $blockage_text"

# Taps within reach along every row
set tap_misses 0
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y [expr {$x / $dbu}]
  }
}
foreach row [$block getRows] {
  lassign [box_um [$row getBBox]] rx1 ry1 rx2 ry2
  set xs {}
  if {[dict exists $taps_by_row [[$row getBBox] yMin]]} {
    foreach x [dict get $taps_by_row [[$row getBBox] yMin]] {
      if {$x >= $rx1 - 0.01 && $x <= $rx2 + 0.01} {
        lappend xs $x
      }
    }
  }
  set reach $rx1
  foreach x [lsort -real $xs] {
    if {$x - $reach > $tap_reach} {
      incr tap_misses
    }
    set reach [expr {$x + $tap_reach}]
  }
  if {$rx2 > $reach} {
    incr tap_misses
  }
}
result taps [expr {$tap_misses == 0}] "$tap_misses row stretches beyond $tap_reach um of a tap"

# Pin sides and order
proc pin_centre {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  set box [lindex [$bterm getBPins] 0]
  if {$box eq ""} {
    return {}
  }
  set shape [lindex [$box getBoxes] 0]
  return [list [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $::dbu}] \
    [expr {([$shape yMin] + [$shape yMax]) / 2.0 / $::dbu}] [[$shape getTechLayer] getName]]
}

proc bus {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^$name\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> bit]} {
      lappend bits [list $bit [$bterm getName]]
    }
  }
  return [lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}]
}

# Pins of a group all on one edge, within [from, to] along it, and in order
proc check_pin_group {item names edge from to ordered} {
  set die_x [expr {[[[ord::get_db_block] getDieArea] xMin] / $::dbu}]
  set die_y [expr {[[[ord::get_db_block] getDieArea] yMin] / $::dbu}]
  set previous -1e9
  set faults {}
  foreach name $names {
    set centre [pin_centre $name]
    if {$centre eq ""} {
      lappend faults "$name unplaced"
      continue
    }
    lassign $centre x y
    if {$edge eq "south"} {
      set on_edge [expr {$y - $die_y < 1.0}]
      set along $x
    } else {
      set on_edge [expr {$x - $die_x < 1.0}]
      set along $y
    }
    if {!$on_edge || $along < $from || $along > $to} {
      lappend faults "$name at ($x, $y)"
    } elseif {$ordered && $along <= $previous} {
      lappend faults "$name out of order"
    }
    set previous $along
  }
  result $item [expr {[llength $faults] == 0}] \
    "[llength $names] pins on the $edge edge[expr {$ordered ? {, in bit order} : {}}][expr {[llength $faults] ? ": [lrange $faults 0 3]" : ""}]"
}

set die_llx [expr {[$die xMin] / $dbu}]
set die_urx [expr {[$die xMax] / $dbu}]
set die_lly [expr {[$die yMin] / $dbu}]
set die_ury [expr {[$die yMax] / $dbu}]
set middle [expr {($die_llx + $die_urx) / 2}]
check_pin_group pins_digest [concat digest_valid [bus digest_key]] south $die_llx $middle 1
check_pin_group pins_export [concat export_valid [bus export_data] export_ready] south $middle $die_urx 1
set west_pins [concat clk rst_n cfg_clk cfg_rst_n cfg_req cfg_we [bus cfg_addr] [bus cfg_wdata] \
  cfg_ack [bus cfg_rdata] scan_en [bus scan_in] [bus scan_out]]
check_pin_group pins_west $west_pins west $die_lly $die_ury 0

# Macro orientation: pin edges face their channel
# Unrotated, both macros have their pins on the west edge, so N faces west
# and FN east.
proc pin_side {inst} {
  return [expr {[$inst getOrient] eq "R0" ? "west" : [$inst getOrient] eq "MY" ? "east" : "none"}]
}

set orient_faults {}
set counter_list {}
set keystore_list {}
foreach inst $macros {
  set name [$inst getName]
  if {[[$inst getMaster] getName] eq $counter_master} {
    if {![regexp {u_row([0-9]+)} $name -> row] || ![regexp {lane[^0-9]*([0-9]+)} $name -> lane]
        || ![regexp {bank[^0-9]*([0-9]+)} $name -> bank]} {
      lappend orient_faults "$name unnamed"
      continue
    }
    lappend counter_list [list $inst $row $lane $bank]
    set wanted [expr {$lane % 2 == 0 ? "east" : "west"}]
    if {[pin_side $inst] ne $wanted} {
      lappend orient_faults "$name pins [pin_side $inst]"
    }
    # Bank 1 is flush with the core's north edge. Bank 0 sits just below it,
    # up to 0.2 um lower for the M4 spacing between the tiers and pin-track
    # snapping.
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    set top [expr {$bank == 1 ? $core_ury : $core_ury - ($y2 - $y1)}]
    set gap [expr {$bank == 1 ? 0.1 : 0.2}]
    if {$y2 > $top + 0.1 || $y2 < $top - $gap} {
      lappend orient_faults "$name top at $y2"
    }
  } else {
    lappend keystore_list $inst
  }
}
foreach entry $counter_list {
  lassign $entry inst row lane bank
  if {$lane % 2} {
    continue
  }
  foreach other $counter_list {
    lassign $other partner partner_row partner_lane partner_bank
    if {$partner_row == $row && $partner_lane == $lane + 1 && $partner_bank == $bank} {
      set gap [expr {([[$partner getBBox] xMin] - [[$inst getBBox] xMax]) / $dbu}]
      if {$gap < $min_channel} {
        lappend orient_faults "[$inst getName] channel $gap um"
      }
    }
  }
}
set keystore_list [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $keystore_list]
if {[llength $keystore_list] != 2} {
  lappend orient_faults "[llength $keystore_list] key-store macros"
} else {
  lassign $keystore_list west east
  if {[pin_side $west] ne "east" || [pin_side $east] ne "west"} {
    lappend orient_faults "key store pins [pin_side $west] and [pin_side $east]"
  }
  if {[[$east getBBox] xMax] / $dbu < $core_urx - 0.1 || [[$west getBBox] xMin] / $dbu < $middle} {
    lappend orient_faults "key store not at the east end"
  }
}
result macro_orientation [expr {[llength $orient_faults] == 0}] \
  "[llength $counter_list] counter and [llength $keystore_list] key-store macros[expr {[llength $orient_faults] ? ": [lrange $orient_faults 0 3]" : ""}]"

# Routing layers
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $signal_top_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$bterm getName]
      }
    }
  }
}
# Regular nets' wiring, as the DEF states it
set def_file [open $placed_def]
set in_nets 0
while {[gets $def_file line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets} {
    foreach {-> layer} [regexp -all -inline {(?:ROUTED|NEW) (\S+)} $line] {
      set level [[$tech findLayer $layer] getRoutingLevel]
      if {$level > $top_level} {
        lappend high $layer
      }
    }
  }
}
close $def_file
result routing_layers [expr {$signal_layers eq "M2-$signal_top_layer" && [llength $high] == 0}] \
  "signals on $signal_layers, [llength $high] pins or nets above $signal_top_layer"

# Scan chains, traced from each scan-in pin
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

# Scan inputs and ports that a net reaches, also through repair buffers
proc scan_reach {net} {
  set flops {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach port [$net getBTerms] {
      lappend ports [$port getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend flops $cell
      } elseif {[regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
        set output [$cell findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [list $flops $ports]
}

set chain_faults {}
set lengths {}
set stitched 0
for {set index 0} {$index < $scan_chains} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$index\] missing"
    continue
  }
  set net [$bterm getNet]
  set clocks {}
  set length 0
  set last ""
  set ends_on_port 0
  while {$length <= 100000} {
    lassign [scan_reach $net] flops ports
    if {"scan_out\[$index\]" in $ports} {
      set ends_on_port 1
    }
    if {[llength $flops] != 1} {
      if {[llength $flops] > 1} {
        lappend chain_faults "chain $index forks after $length flops"
      }
      break
    }
    set next [lindex $flops 0]
    dict set clocks [clock_port [[$next findITerm CLK] getNet]] 1
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  set wanted [expr {$index == $cfg_chain ? $cfg_clock : $core_clock}]
  if {[dict keys $clocks] ne [list $wanted]} {
    lappend chain_faults "chain $index clocked by [dict keys $clocks]"
  }
  if {!$ends_on_port} {
    lappend chain_faults "chain $index does not reach scan_out\[$index\]"
  }
  if {$last ne "" && [regexp $sync_first_stage [$last getName]]} {
    lappend chain_faults "chain $index ends on [$last getName]"
  }
  if {$index != $cfg_chain} {
    lappend lengths $length
  }
  incr stitched $length
}
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  if {[info exists spare_prefix] && [string match ${spare_prefix}* [$inst getName]]} {
    incr spare_flops
  } else {
    incr scan_flops
  }
}
if {[info exists spare_prefix]} {
  puts "NOTE  $spare_flops spare flops named $spare_prefix* are outside every chain"
}
if {$stitched != $scan_flops} {
  lappend chain_faults "$stitched of $scan_flops scan flops on chains"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  lappend chain_faults "core chains from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
}
result scan_chains [expr {[llength $chain_faults] == 0}] \
  "$scan_chains chains, $stitched flops, core chains [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}] to [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}][expr {[llength $chain_faults] ? ": [lrange $chain_faults 0 3]" : ""}]"

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
exit 0
