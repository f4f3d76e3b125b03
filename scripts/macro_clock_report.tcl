# Macro clock pins of the routed block at one corner: each pin's arrival
# against its capture flops, the read loop's worst setup paths, the worst hold
# paths into the macro inputs, and the mean register insertion delay

set corner $::env(CORNER)
set report_path $::env(MACRO_CLOCK_REPORT)
set ::clock_tree_built 1
set timing_corners [list $corner]
source [file join [file dirname [info script]] .. flow settings.tcl]
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(SPEF)

proc fail {message} {
  puts "FAIL  macro_clock_report: $message"
  exit 1
}

# Late clock arrival of a clock pin
proc arrival {pin} {
  with_output_to_variable text {report_arrival -digits 4 $pin}
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    fail "no arrival of clk at [get_full_name $pin]: $text"
  }
  return $late
}

# Flops behind a macro's read data, up to eight cells deep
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
        if {[$cell findITerm CLK] ne "NULL" && ![[$cell getMaster] isBlock]} {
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

set output [open $report_path w]
puts $output "Macro clock pins at $corner, late arrival in ps"
puts $output [format "%-52s %9s %9s %9s %6s" pin pin flops difference flops]

# Pin arrivals
set clock_pins {}
set data_inputs {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [[ord::get_db_block] getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]] {
  set flops [capture_flops $inst]
  if {[llength $flops] == 0} {
    fail "no flop captures the outputs of [$inst getName]"
  }
  set total 0.0
  foreach flop $flops {
    set total [expr {$total + [arrival [get_pins [$flop getName]/CLK]]}]
  }
  set flop_mean [expr {$total / [llength $flops]}]
  foreach iterm [$inst getITerms] {
    set name [$inst getName]/[[$iterm getMTerm] getName]
    if {[$iterm isClocked]} {
      set pin_arrival [arrival [get_pins $name]]
      lappend clock_pins $name
      puts $output [format "%-52s %9.1f %9.1f %9.1f %6d" $name $pin_arrival $flop_mean \
        [expr {$pin_arrival - $flop_mean}] [llength $flops]]
    } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend data_inputs $name
    }
  }
}
if {[llength $clock_pins] == 0} {
  fail "no macro clock pins"
}

# Register insertion delay: mean late arrival over the flops of clk
set flop_clock_pins {}
foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "direction == input"] {
  set inst [[ord::get_db_block] findInst [file dirname [get_full_name $pin]]]
  if {[get_property $pin is_clock] && ![[$inst getMaster] isBlock]} {
    lappend flop_clock_pins $pin
  }
}
set total 0.0
foreach pin $flop_clock_pins {
  set total [expr {$total + [arrival $pin]}]
}
puts $output [format "\nInsertion delay at %s: mean %.1f ps over %d flop clock pins" $corner \
  [expr {$total / [llength $flop_clock_pins]}] [llength $flop_clock_pins]]

# Arrival by sink group
# Spare flops, registers behind a clock gate and the rest, with the earliest
# and latest of each, to see which group sets the skew
set groups {}
foreach pin [concat $flop_clock_pins [get_pins $clock_pins]] {
  set name [get_full_name $pin]
  set inst [[ord::get_db_block] findInst [file dirname $name]]
  set driver [[[$inst findITerm [file tail $name]] getNet] getFirstOutput]
  if {[[$inst getMaster] isBlock]} {
    set group "macro clock pins"
  } elseif {[info exists ::spare_prefix] && [string match ${::spare_prefix}* [$inst getName]]} {
    set group "spare flops"
  } elseif {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set group "behind a clock gate"
  } else {
    set group "other registers"
  }
  dict lappend groups $group [list [arrival $pin] [$inst getName]]
}
puts $output "\nArrival by sink group at $corner"
puts $output [format "%-22s %7s %9s %9s %9s  %s" group sinks earliest mean latest "earliest and latest sink"]
dict for {group entries} $groups {
  set sorted [lsort -real -index 0 $entries]
  set sum 0.0
  foreach entry $sorted {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  puts $output [format "%-22s %7d %9.1f %9.1f %9.1f  %s, %s" $group [llength $sorted] [lindex $sorted 0 0] \
    [expr {$sum / [llength $sorted]}] [lindex $sorted end 0] [lindex $sorted 0 1] [lindex $sorted end 1]]
}
with_output_to_variable text {report_clock_skew -clock clk -digits 1}
puts $output $text

# Read loop and macro inputs
puts $output "\nRead loop: five worst setup paths from the macro clock pins"
with_output_to_variable text {
  report_checks -from [get_pins $clock_pins] -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -format end -digits 1
}
puts $output $text
puts $output "Macro inputs: five worst hold paths"
with_output_to_variable text {
  report_checks -to [get_pins $data_inputs] -path_delay min -group_path_count 5 -endpoint_path_count 1 \
    -format end -digits 1
}
puts $output $text
close $output
puts "macro_clock_report: [llength $clock_pins] clock pins at $corner in $report_path"
