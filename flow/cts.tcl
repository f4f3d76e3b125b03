# Clock tree, macro clock leaves and timing repair

set timing_corners {slow fast}
source [file join [file dirname [info script]] settings.tcl]

set db [ord::get_db]
set block [ord::get_db_block]

# Port buffers
# Sign-off wants a buffer between every switching input and its logic.
# Placement buffered only the inputs that broke a limit.
buffer_ports -inputs
detailed_placement

# Macro clock pins
# The tree builder puts macros on an early tree of their own, which costs hold
# buffers on every macro input. Their clock pins are taken off the clock here
# and hung on the register tree once it is built.
#
# A configuration with memory_clock_gate has each macro clock pin driven by
# its own clock gate of that master. The pins then stay on their gates, and
# the gates' clock inputs are taken off the tree instead.
set macro_clock_pins {}
set macro_clock_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isClocked] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[info exists memory_clock_gate]} {
      set pin [$inst getName]/[[$iterm getMTerm] getName]
      set net [$iterm getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $memory_clock_gate
          || [llength [$net getITerms]] != 2} {
        error "macro clock pin $pin is not driven by a $memory_clock_gate of its own"
      }
      set gate [$driver getInst]
      dict lappend macro_clock_gates $inst $gate
      [$gate findITerm CLK] disconnect
    } else {
      dict lappend macro_clock_pins $inst $iterm
      $iterm disconnect
    }
  }
}
if {[info exists memory_clock_gate]} {
  puts "Clock gates of [dict size $macro_clock_gates] macros taken off the tree"
} else {
  puts "Clock pins of [dict size $macro_clock_pins] macros taken off the tree"
}

# Tree
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter

# Flops that capture a macro's read data, found through the logic behind its outputs
proc capture_flops {macro} {
  set frontier {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  set flops {}
  set seen {}
  for {set depth 0} {$depth < 8 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $seen $cell]} {
          continue
        }
        dict set seen $cell 1
        if {[$cell findITerm CLK] ne "NULL"} {
          lappend flops $cell
          continue
        }
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $flops
}

# Nearest free site in a row to a point, for a cell of the given width. Rows
# run only where no macro or halo is, and taps and other fixed cells are kept.
proc free_site {x y width} {
  set block [ord::get_db_block]
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    if {[$box xMax] - [$box xMin] < $width} {
      continue
    }
    set column [expr {round(double($x - [$box xMin]) / $site_width)}]
    set last [expr {([$box xMax] - [$box xMin] - $width) / $site_width}]
    set column [expr {min(max($column, 0), $last)}]
    set site_x [expr {[$box xMin] + $column * $site_width}]
    set distance [expr {abs($site_x - $x) + abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $site_x [$box yMin] $site_width [$box xMin] \
        [expr {[$box xMin] + $last * $site_width}] [$row getOrient]]
    }
  }
  lassign $best distance site_x site_y site_width row_start row_end orient
  # Step along the row, both ways, until clear of fixed cells
  for {set step 0} {$step < 200} {incr step} {
    foreach candidate [list [expr {$site_x + $step * $site_width}] [expr {$site_x - $step * $site_width}]] {
      if {$candidate < $row_start || $candidate > $row_end} {
        continue
      }
      set clear 1
      foreach fixed $::fixed_boxes {
        lassign $fixed x1 y1 x2 y2
        if {$candidate < $x2 && $candidate + $width > $x1 && $site_y >= $y1 && $site_y < $y2} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return [list $candidate $site_y $orient]
      }
    }
  }
  error "no free site near $x $y"
}

set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Clock input net of a tree buffer or clock gate
proc clock_input_net {inst} {
  set input [$inst findITerm CLK]
  if {$input eq "NULL"} {
    set input [$inst findITerm A]
  }
  return [$input getNet]
}

# Macro clock leaves
# Each macro gets its own leaf buffer, hung one level above the leaf buffers of
# its capture flops. The wire from that level out to the macro edge costs about
# a buffer stage, so the macro then sees the same latency as those flops. One
# level lower it came 30 to 40 ps late, and 606 macro inputs missed hold.
# The buffer is fixed on the free site nearest the macro's clock pins before
# legalization, because the channels are full and the legalizer would
# otherwise push it tens of microns away, which breaks the 60 ps clock slew.
set leaf_master [$db findMaster $macro_clock_buffer]
set halo [expr {round($macro_halo * [$block getDefUnits])}]

# Site beside a macro pin, outside the halo on the macro edge nearest the pin,
# for a cell of the given master
proc beside_pin {macro pin master} {
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set box [$macro getBBox]
  set halo $::halo
  set gaps [list \
    [list [expr {$pin_x - [$box xMin]}] [expr {[$box xMin] - $halo - [$master getWidth]}] $pin_y] \
    [list [expr {[$box xMax] - $pin_x}] [expr {[$box xMax] + $halo}] $pin_y] \
    [list [expr {$pin_y - [$box yMin]}] $pin_x [expr {[$box yMin] - $halo - [$master getHeight]}]] \
    [list [expr {[$box yMax] - $pin_y}] $pin_x [expr {[$box yMax] + $halo}]]]
  lassign [lindex [lsort -integer -index 0 $gaps] 0] gap x y
  return [free_site $x $y [$master getWidth]]
}

# Parent of a macro's leaf: the tree net one level above the leaf that clocks
# most of its capture flops
proc leaf_parent {macro} {
  set leaf_nets {}
  foreach flop [capture_flops $macro] {
    dict incr leaf_nets [[$flop findITerm CLK] getNet]
  }
  if {[dict size $leaf_nets] == 0} {
    error "macro [$macro getName]: no flop captures its outputs"
  }
  set leaf_net [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaf_nets] 0]
  set leaf_driver [[$leaf_net getFirstOutput] getInst]
  set parent [clock_input_net [[[clock_input_net $leaf_driver] getFirstOutput] getInst]]
  return [list $parent $leaf_driver]
}

# Memory clock gates as the leaves
# Each gate takes the place of release 1.3's leaf buffer: its output keeps its
# one macro pin, and it is fixed on the free site nearest that pin before
# legalization. A gate's clock input loads its net with 6.8 fF, two and a half
# times a BUFx12f's, and each counter macro has two, so with
# memory_gate_driver_level set, a BUFx12f beside the macro drives its gates
# from that many levels above the capture flops' leaf. The gates, the buffers
# and their output nets are kept from every later repair.
set gate_driver_level [expr {[info exists memory_gate_driver_level] ? $memory_gate_driver_level : 0}]
dict for {macro gates} $macro_clock_gates {
  lassign [leaf_parent $macro] parent leaf_driver
  set source $parent
  for {set level 1} {$level < $gate_driver_level} {incr level} {
    set source [clock_input_net [[$source getFirstOutput] getInst]]
  }

  set pins {}
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    $output setSigType CLOCK
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $macro} {
        set pin $iterm
      }
    }
    lappend pins $pin
    lassign [beside_pin $macro $pin [$gate getMaster]] x y orient
    $gate setOrient $orient
    $gate setLocation $x $y
    $gate setPlacementStatus FIRM
    $output setDoNotTouch 1
    set box [$gate getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  if {$gate_driver_level > 0} {
    set name [$macro getName]_clock
    set buffer [odb::dbInst_create $block $leaf_master ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    lassign [beside_pin $macro [lindex $pins 0] $leaf_master] x y orient
    $buffer setOrient $orient
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM
    $buffer setDoNotTouch 1
    set box [$buffer getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set source $net
  }
  foreach gate $gates pin $pins {
    [$gate findITerm CLK] connect $source
    $gate setDoNotTouch 1
    puts "[$macro getName]/[[$pin getMTerm] getName]: clock gate [$gate getName] on [$source getName],\
      above [$leaf_driver getName]"
  }
  if {$gate_driver_level > 0} {
    $source setDoNotTouch 1
  }
}

dict for {macro pins} $macro_clock_pins {
  set leaf_nets {}
  foreach flop [capture_flops $macro] {
    dict incr leaf_nets [[$flop findITerm CLK] getNet]
  }
  if {[dict size $leaf_nets] == 0} {
    error "macro [$macro getName]: no flop captures its outputs"
  }
  set leaf_net [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaf_nets] 0]
  set leaf_driver [[$leaf_net getFirstOutput] getInst]
  set parent [clock_input_net [[[clock_input_net $leaf_driver] getFirstOutput] getInst]]

  set name [$macro getName]_clock
  set buffer [odb::dbInst_create $block $leaf_master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }

  set pin_box [[lindex $pins 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set box [$macro getBBox]
  set gaps [list \
    [list [expr {$pin_x - [$box xMin]}] [expr {[$box xMin] - $halo - [$leaf_master getWidth]}] $pin_y] \
    [list [expr {[$box xMax] - $pin_x}] [expr {[$box xMax] + $halo}] $pin_y] \
    [list [expr {$pin_y - [$box yMin]}] $pin_x [expr {[$box yMin] - $halo - [$leaf_master getHeight]}]] \
    [list [expr {[$box yMax] - $pin_y}] $pin_x [expr {[$box yMax] + $halo}]]]
  lassign [lindex [lsort -integer -index 0 $gaps] 0] gap x y
  lassign [free_site $x $y [$leaf_master getWidth]] x y orient
  $buffer setOrient $orient
  $buffer setLocation $x $y
  $buffer setPlacementStatus FIRM
  set box [$buffer getBBox]
  lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  puts "[$macro getName]: clock leaf on [$parent getName], above [$leaf_driver getName]"
}
detailed_placement

# Every macro clock pin must be driven by its own gate, and each gate must
# drive that pin alone, from the tree. Checked once the gates are placed and
# again after timing repair.
proc check_memory_clock_gates {} {
  set gated 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isClocked]} {
        continue
      }
      set pin [$inst getName]/[[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "macro clock pin $pin is not connected"
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $::memory_clock_gate
          || [llength [$net getITerms]] != 2 || [[[$driver getInst] findITerm CLK] getNet] eq "NULL"} {
        error "macro clock pin $pin is not driven by a $::memory_clock_gate of its own on the tree"
      }
      incr gated
    }
  }
  puts "Memory clock gates: $gated macro clock pins, each driven by its own gate"
}
if {[info exists memory_clock_gate]} {
  check_memory_clock_gates
}

# Root delay
# A configuration that must keep another release's insertion delay lists
# buffers in clock_root_delay. They go in a chain between the clock port and
# the tree's root buffer, so every sink moves by the same delay.
if {[info exists clock_root_delay]} {
  set root [[lindex [[[$block findBTerm $core_clock] getNet] getITerms] 0] getInst]
  set index 0
  foreach master $clock_root_delay {
    insert_buffer -buffer_cell $master -load_pins [get_pins [$root getName]/A] \
      -location [lmap value [$root getLocation] {expr {double($value) / [$block getDefUnits]}}] \
      -buffer_name clock_root_delay_$index -net_name clock_root_delay_$index
    [[$root findITerm A] getNet] setSigType CLOCK
    incr index
  }
  detailed_placement
  puts "Clock root: $index delay buffers ahead of [$root getName]"
}

# Port budgets count from the mean clock arrival once the tree stands, so the
# constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_figures cts_built

# Setup at the slow corner, hold at every corner
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

if {[info exists memory_clock_gate]} {
  check_memory_clock_gates
}

estimate_parasitics -placement
report_stage_figures cts
run_hook stage_reports

write_db $::env(OUT_DB)
