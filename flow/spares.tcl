# Spare cells: clusters on a grid over the placed rows, legalized with the rest

source [file join [file dirname [info script]] settings.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDefUnits]

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

# Keep-out: every macro with its halo, and the channel blockages between the
# counter macros. Those are soft once global placement is done, but the
# legalizer still keeps new cells out of them and would push a cluster to the
# channel's mouth, tens of um away.
set keep_out {}
set halo [dbu $macro_halo]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc in_keep_out {x y} {
  foreach box $::keep_out {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      return 1
    }
  }
  return 0
}

# Row under a point, with room for a cluster on both sides
set cluster_reach [dbu 3.0]
proc row_under {x y} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]
        && $x - $::cluster_reach >= [$box xMin] && $x + $::cluster_reach <= [$box xMax]} {
      return $row
    }
  }
  return ""
}

# Occupied area in bins of 1 um, from the placed cells
set bin [dbu 1.0]
array set occupied {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set key [expr {([$box xMin] + [$box xMax]) / 2 / $bin}],[expr {([$box yMin] + [$box yMax]) / 2 / $bin}]
  set area [expr {double([$box dx]) * [$box dy]}]
  set occupied($key) [expr {[info exists occupied($key)] ? $occupied($key) + $area : $area}]
}

# Free area in a square around a point, in dbu squared. Bins in the keep-out
# count as full.
proc free_area {x y half} {
  set free 0.0
  for {set column [expr {($x - $half) / $::bin}]} {$column < ($x + $half) / $::bin} {incr column} {
    for {set line [expr {($y - $half) / $::bin}]} {$line < ($y + $half) / $::bin} {incr line} {
      if {[in_keep_out [expr {($column + 0.5) * $::bin}] [expr {($line + 0.5) * $::bin}]]} {
        continue
      }
      set free [expr {$free + double($::bin) * $::bin}]
      if {[info exists ::occupied($column,$line)]} {
        set free [expr {$free - $::occupied($column,$line)}]
      }
    }
  }
  return $free
}

# Cluster cells in the order they are laid out, flops first
# Cells of one function but another drive go on counting its suffix.
set cluster_cells {}
set suffix_count {}
foreach {master_name count} $spare_mix {
  set master [$db findMaster $master_name]
  if {$master eq "NULL" || $master eq ""} {
    error "spare cell $master_name is not in the kit"
  }
  set function [string tolower [regsub {x[0-9]+.*$} $master_name ""]]
  for {set index 0} {$index < $count} {incr index} {
    set number [expr {[dict exists $suffix_count $function] ? [dict get $suffix_count $function] : 0}]
    dict set suffix_count $function [expr {$number + 1}]
    lappend cluster_cells [list $master ${function}_$number]
  }
}
set cluster_cells [lsort -command {apply {{a b} {
  expr {[[lindex $b 0] getWidth] - [[lindex $a 0] getWidth]}
}}} $cluster_cells]
set tie_low_master [$db findMaster $spare_tie_low]
set tie_high_master [$db findMaster $spare_tie_high]
set cluster_area [expr {double([$tie_low_master getWidth]) * [$tie_low_master getHeight]
  + double([$tie_high_master getWidth]) * [$tie_high_master getHeight]}]
foreach cell $cluster_cells {
  set master [lindex $cell 0]
  set cluster_area [expr {$cluster_area + double([$master getWidth]) * [$master getHeight]}]
}

# Core clock net, which the spare flops join as sinks of its tree
set clock_net [[$block findBTerm $core_clock] getNet]

# Grid
# Points start half a pitch inside the core. A cluster may stand a quarter
# pitch off its point.
set core [$block getCoreArea]
set pitch [dbu $spare_pitch]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set clusters 0
set skipped 0
set spares {}
set window [dbu 3.0]
set spot_need [expr {2.0 * $cluster_area}]
set spot_offsets {{0 0}}
set step [expr {$pitch / 8}]
foreach ring {1 2} {
  for {set dx [expr {-$ring}]} {$dx <= $ring} {incr dx} {
    for {set dy [expr {-$ring}]} {$dy <= $ring} {incr dy} {
      if {max(abs($dx), abs($dy)) == $ring} {
        lappend spot_offsets [list [expr {$dx * $step}] [expr {$dy * $step}]]
      }
    }
  }
}
# Candidate spots of each grid point, nearest first: outside the keep-out,
# on a row, with twice a cluster's area free around them
set candidates {}
for {set grid_y [expr {[$core yMin] + $pitch / 2}]} {$grid_y < [$core yMax]} {incr grid_y $pitch} {
  for {set grid_x [expr {[$core xMin] + $pitch / 2}]} {$grid_x < [$core xMax]} {incr grid_x $pitch} {
    set spots {}
    foreach offset $spot_offsets {
      lassign $offset dx dy
      set spot_x [expr {$grid_x + $dx}]
      set spot_y [expr {$grid_y + $dy}]
      if {![in_keep_out $spot_x $spot_y] && [row_under $spot_x $spot_y] ne ""
          && [free_area $spot_x $spot_y $window] >= $spot_need} {
        lappend spots [list $spot_x $spot_y]
      }
    }
    dict set candidates [list $grid_x $grid_y] $spots
  }
}

# Trial
# Free sites are not where the rows and free area say in every place: the
# legalizer moved a lone cell 20 um out of row segments beside the counter
# macros. So a spare flop is legalized alone on each grid point's nearest
# candidate spot, one spot a point in each round, and the point takes the
# first spot on which the flop stays within 1 um. The trial flops go again
# before the clusters are placed.
set probe_master [$db findMaster [lindex $spare_mix [lsearch -glob $spare_mix SDF*]]]
set chosen {}
set trials 0
for {set round 0} {$round < [llength $spot_offsets]} {incr round} {
  set probes {}
  dict for {point spots} $candidates {
    if {[dict exists $chosen $point] || $round >= [llength $spots]} {
      continue
    }
    set spot [lindex $spots $round]
    set probe [odb::dbInst_create $block $probe_master ${spare_prefix}trial_[llength $probes]]
    $probe setLocation {*}$spot
    $probe setPlacementStatus PLACED
    lappend probes [list $probe $point $spot]
  }
  if {[llength $probes] == 0} {
    break
  }
  detailed_placement
  foreach entry $probes {
    lassign $entry probe point spot
    lassign [$probe getLocation] x y
    if {abs($x - [lindex $spot 0]) + abs($y - [lindex $spot 1]) <= [dbu 1.0]} {
      dict set chosen $point $spot
    }
    odb::dbInst_destroy $probe
  }
  incr trials [llength $probes]
}
puts "Spares: [dict size $chosen] grid points found a spot in $trials trials"

set anchors {}
set members_of {}
dict for {point spots} $candidates {
  lassign $point grid_x grid_y
  if {![dict exists $chosen $point]} {
    incr skipped
    continue
  }
  lassign [dict get $chosen $point] x y
  set row [row_under $x $y]
  set column [expr {($grid_x - [$core xMin]) / $pitch}]
  set line [expr {($grid_y - [$core yMin]) / $pitch}]
  set cluster "${spare_prefix}${column}_${line}"
  set row_y [[$row getBBox] yMin]

  # Ties
  set tie_low [odb::dbInst_create $block $tie_low_master ${cluster}_tie_low]
  set tie_high [odb::dbInst_create $block $tie_high_master ${cluster}_tie_high]
  set low_net [odb::dbNet_create $block ${cluster}_low]
  set high_net [odb::dbNet_create $block ${cluster}_high]
  [$tie_low findITerm L] connect $low_net
  [$tie_high findITerm H] connect $high_net
  set members [list $tie_low $tie_high]

  # Cells, laid out over a few rows from the spot
  foreach cell $cluster_cells {
    lassign $cell master suffix
    set inst [odb::dbInst_create $block $master ${cluster}_$suffix]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        if {[$iterm isClocked]} {
          $iterm connect $clock_net
        } else {
          $iterm connect $low_net
        }
      }
    }
    lappend members $inst
  }
  set cursor {}
  for {set index 0} {$index < $spare_cluster_rows} {incr index} {
    lappend cursor [expr {$x - $cluster_reach}]
  }
  foreach inst $members {
    set index [lsearch -integer $cursor [tcl::mathfunc::min {*}$cursor]]
    $inst setLocation [lindex $cursor $index] [expr {$row_y + ($index - $spare_cluster_rows / 2) * $row_height}]
    $inst setPlacementStatus PLACED
    lset cursor $index [expr {[lindex $cursor $index] + [[$inst getMaster] getWidth]}]
  }
  $low_net setDoNotTouch 1
  $high_net setDoNotTouch 1
  lappend spares {*}$members
  dict set anchors $cluster [list $grid_x $grid_y]
  dict set members_of $cluster $members
  incr clusters
}
global_connect

# Legalize
# The spares go to the nearest free sites and push their neighbours aside.
# They are then fixed and kept from every later repair.
detailed_placement
foreach inst $spares {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}
optimize_mirroring
check_placement -verbose

# Figures
set instances 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {![[$inst getMaster] isBlock] && $type ni {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    incr instances
  }
}
set reach 0
dict for {cluster point} $anchors {
  lassign $point x y
  foreach inst [dict get $members_of $cluster] {
    lassign [$inst getLocation] cell_x cell_y
    set reach [expr {max($reach, abs($cell_x - $x) + abs($cell_y - $y))}]
  }
}
puts "Spares: $skipped grid points without room"
puts [format "Spares: %d clusters of %d cells, %d cells, %.1f%% of %d instances, pitch %.1f um" $clusters \
  [expr {[llength $cluster_cells] + 2}] [llength $spares] [expr {100.0 * [llength $spares] / $instances}] \
  $instances $spare_pitch]
foreach {master_name count} $spare_mix {
  puts [format "Spares: %-22s %5d" $master_name [expr {$count * $clusters}]]
}
puts [format "Spares: %-22s %5d" "tie cells" [expr {2 * $clusters}]]
puts [format "Spares: farthest cell %.1f um from its grid point (x plus y)" [expr {double($reach) / $units}]]

estimate_parasitics -placement
report_stage_figures spares

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
