# Floorplan: outline, macros, taps, channel blockages and pins

source [file join [file dirname [info script]] settings.tcl]

set db [ord::get_db]
set block [ord::get_db_block]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

# Area with every flop at its scan twin's size, since scan goes in later
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [$db findMaster [scan_twin_name [$master getName]]]
  if {$twin ne "NULL" && $twin ne ""} {
    set master $twin
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline, frozen
lassign $core_area core_llx core_lly core_urx core_ury
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]
initialize_floorplan -site $site -die_area $die_area -core_area $core_area
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

puts [format "Floorplan: cells %.0f um2 (scan), macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Counter macros by row, lane and bank
set counters {}
set keystores {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] \
    $counter_master {
      if {![regexp {u_row([0-9]+)} $name -> row]
          || ![regexp {lane[^0-9]*([0-9]+)} $name -> lane]
          || ![regexp {bank[^0-9]*([0-9]+)} $name -> bank]} {
        error "counter macro $name: no row, lane and bank in its name"
      }
      lappend counters [list $inst $row $lane $bank]
    } \
    $keystore_master {
      lappend keystores $inst
    }
}
set lanes [expr {[tcl::mathfunc::max {*}[lmap entry $counters {lindex $entry 2}]] + 1}]
set rows [expr {[tcl::mathfunc::max {*}[lmap entry $counters {lindex $entry 1}]] + 1}]
set pairs [expr {($lanes + 1) / 2}]

set counter [$db findMaster $counter_master]
set counter_width [um [$counter getWidth]]
set counter_height [um [$counter getHeight]]

# Macro pins are on M4 at multiples of 0.048 um from the macro origin, so an
# origin on the M4 track pitch puts every pin on a track.
proc on_pin_track {y} {
  return [expr {floor($y / 0.048 + 1e-6) * 0.048}]
}

# North band. Each row unit takes its share of the width as mirrored pairs.
# In a pair the FN macro has its pins on the east edge and the N macro on the
# west edge, across a logic channel, and neighbouring pairs abut back to back.
set pair_count [expr {$rows * $pairs}]
set channel [expr {($core_width - 2 * $pair_count * $counter_width) / $pair_count}]
if {$channel < $min_channel} {
  error [format "counter channels %.2f um, below %.2f um" $channel $min_channel]
}
set pair_pitch [expr {2 * $counter_width + $channel}]
set top_tier_y [on_pin_track [expr {$core_ury - $counter_height}]]
# The two tiers keep 0.072 um apart, the M4 spacing to wide metal, because the
# macros' M4 blockages reach their edges and the router flagged a 0.032 um gap.
set tier_gap 0.072
set band_bottom [on_pin_track [expr {$top_tier_y - $counter_height - $tier_gap}]]
set counter_channels {}
foreach entry $counters {
  lassign $entry inst row lane bank
  set pair_x [expr {$core_llx + ($row * $pairs + $lane / 2) * $pair_pitch}]
  if {$lane % 2 == 0} {
    set x $pair_x
    set orient MY
  } else {
    set x [expr {$pair_x + $counter_width + $channel}]
    set orient R0
  }
  set y [expr {$bank == 1 ? $top_tier_y : $band_bottom}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}
for {set pair 0} {$pair < $pair_count} {incr pair} {
  set x [expr {$core_llx + $pair * $pair_pitch + $counter_width}]
  lappend counter_channels [list $x $band_bottom [expr {$x + $channel}] $core_ury]
}

# Key store: a mirrored pair at the east end, above the export slice
set keystores [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $keystores]
set keystore [$db findMaster $keystore_master]
set keystore_width [um [$keystore getWidth]]
set keystore_height [um [$keystore getHeight]]
set keystore_y [on_pin_track [expr {$core_lly + $export_band}]]
set east_x [expr {$core_urx - $keystore_width}]
set west_x [expr {$east_x - $keystore_channel - $keystore_width}]
place_macro -macro_name [[lindex $keystores 0] getName] -location [list $west_x $keystore_y] -orientation MY -exact
place_macro -macro_name [[lindex $keystores 1] getName] -location [list $east_x $keystore_y] -orientation R0 -exact
foreach inst $keystores {
  $inst setPlacementStatus FIRM
}
set keystore_channel_box [list [expr {$west_x + $keystore_width}] $keystore_y $east_x \
  [expr {$keystore_y + $keystore_height}]]

# Halos
foreach inst [concat [lmap entry $counters {lindex $entry 0}] $keystores] {
  set halo [dbu $macro_halo]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# Taps; rows are cut around each macro and its halo
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Channel blockages
# The channels are capped below full density so that the macro clock leaf
# buffers and the hold buffers on the macro inputs still fit after placement.
foreach box [concat $counter_channels [list $keystore_channel_box]] {
  lassign $box x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block [dbu [expr {$x1 + $macro_halo}]] [dbu $y1] \
    [dbu [expr {$x2 - $macro_halo}]] [dbu $y2]]
  $blockage setMaxDensity $channel_density
}

# Pins
proc place_edge_pins {names edge layer from to} {
  set block [ord::get_db_block]
  set layer_width [expr {[[[[ord::get_db] getTech] findLayer $layer] getWidth] / double([$block getDefUnits])}]
  set die [$block getDieArea]
  set step [expr {($to - $from) / double([llength $names])}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    if {$edge eq "south"} {
      set location [list $position [expr {[$die yMin] / double([$block getDefUnits])}]]
      set size [list $layer_width 0.24]
    } else {
      set location [list [expr {[$die xMin] / double([$block getDefUnits])}] $position]
      set size [list 0.24 $layer_width]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# Signal pins of a block's LEF: name, layer and rectangle in microns
proc reference_pin_shapes {lef} {
  set input [open $lef]
  set shapes {}
  set pin ""
  set signal 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
      set signal 0
      set layer ""
    } elseif {$pin ne "" && [regexp {^\s*USE\s+SIGNAL} $line]} {
      set signal 1
    } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set layer $name
    } elseif {$pin ne "" && $signal && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
      if {[dict exists $shapes $pin]} {
        error "reference pin $pin has more than one shape"
      }
      dict set shapes $pin [list $layer $x1 $y1 $x2 $y2]
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    }
  }
  close $input
  return $shapes
}

# Replaces the pins of every signal port by the reference's shape
proc place_reference_pins {lef} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set shapes [reference_pin_shapes $lef]
  set placed 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    if {![dict exists $shapes $name]} {
      error "port $name has no pin in the reference $lef"
    }
    lassign [dict get $shapes $name] layer x1 y1 x2 y2
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
    $bpin setPlacementStatus FIRM
    dict unset shapes $name
    incr placed
  }
  if {[dict size $shapes] > 0} {
    error "reference pins with no port: [dict keys $shapes]"
  }
  puts "Pins: $placed signal pins placed from $lef"
}

proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc bus_width {name} {
  return [llength [lsearch -all -glob [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}] "$name\\\[*"]]
}

# Digest in the pipeline's bit order, west half; export in the collector's,
# east half. Both run west to east.
set middle [expr {($core_llx + $core_urx) / 2}]
set digest_pins [concat digest_valid [bus_bits digest_key [bus_width digest_key]]]
place_edge_pins $digest_pins south $south_pin_layer [expr {$core_llx + 2}] [expr {$middle - 2}]
set export_pins [concat export_valid [bus_bits export_data [bus_width export_data]] export_ready]
place_edge_pins $export_pins south $south_pin_layer [expr {$middle + 2}] [expr {$core_urx - 2}]

# West edge, south to north: register port, clocks and resets, scan.
# The counter band is flush with the west edge, so no pin goes above it.
set scan_pins {scan_en}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set west_pins [concat cfg_req cfg_we [bus_bits cfg_addr [bus_width cfg_addr]] \
  [bus_bits cfg_wdata [bus_width cfg_wdata]] cfg_ack [bus_bits cfg_rdata [bus_width cfg_rdata]] \
  rst_n clk cfg_clk cfg_rst_n $scan_pins]
place_edge_pins $west_pins west $west_pin_layer [expr {$core_lly + 2}] \
  [expr {$band_bottom - $macro_halo - 2}]

# A drop-in configuration takes every signal pin's layer and rectangle from
# its reference release's LEF instead, whatever the macro band above.
if {[info exists pin_reference_lef]} {
  place_reference_pins $pin_reference_lef
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place on the floorplan"
  }
}

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
