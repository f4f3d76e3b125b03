# Worst setup path of each path class at the slow corner, on the routed
# block's own extraction. A class is the pair of units that launch and
# capture the path.

set report_path $::env(SETUP_CLASS_REPORT)
set ::clock_tree_built 1
set timing_corners slow
source [file join [file dirname [info script]] .. flow settings.tcl]
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SPEF)

proc fail {message} {
  puts "FAIL  setup_classes: $message"
  exit 1
}

# Unit of a pin, from its instance name or its port
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {![string match */* $name]} {
    regexp {^([a-z]+)_} $name -> prefix
    return "port $prefix"
  }
  foreach {pattern unit} {
    {^u_row[0-9]+\..*u_macro}  "counter macro"
    {^u_row[0-9]+\.}           "row"
    {^u_estimator\.}           "estimator"
    {^g_tracker\[}             "tracker"
    {^u_ingress\.}             "ingress"
    {^u_keystore\..*u_macro}   "key-store macro"
    {^u_keystore\.}            "key store"
    {^u_export\.}              "export"
    {^u_regs\.}                "register unit"
    {^u_hash\.}                "hash"
    {^u_[a-z_]*delay\.}        "delay line"
    {reset[a-z_]*sync}         "reset synchronizer"
    {^clockgate}               "export clock gate"
  } {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  return "other"
}

# Worst paths of clk, one per endpoint, grouped by class
set path_ends [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 \
  -sort_by_slack -corner slow]
if {[llength $path_ends] == 0} {
  fail "no setup paths found"
}
set worst {}
set counted 0
foreach path_end $path_ends {
  set end_clock [get_property $path_end endpoint_clock]
  if {$end_clock eq "" || [get_name $end_clock] ne $core_clock} {
    continue
  }
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  if {$counted == 0 && [get_property $path_end slack] eq ""} {
    fail "no slack on [get_full_name $end]"
  }
  set class "[unit_of $start] to [unit_of $end]"
  incr counted
  if {![dict exists $worst $class]} {
    dict set worst $class [list [get_property $path_end slack] [get_full_name $start] [get_full_name $end] $path_end]
  }
}

# Delay split of a class's worst path into cells and wires, from the launch
# register's output on
proc split_path {path_end} {
  set cells 0
  set cell_delay 0.0
  set wire_delay 0.0
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      lassign $previous previous_pin previous_arrival
      set step [expr {$arrival - $previous_arrival}]
      if {[get_property $pin direction] eq "output"} {
        incr cells
        set cell_delay [expr {$cell_delay + $step}]
      } else {
        set wire_delay [expr {$wire_delay + $step}]
      }
    }
    set previous [list $pin $arrival]
  }
  return [list $cells $cell_delay $wire_delay]
}

# Capture clock's late arrival less the launch clock's, between two
# registers; a dash where a port or a macro is at either end
proc clock_skew {start end} {
  set launch [clock_pin $start]
  set capture [clock_pin $end]
  if {$launch eq "" || $capture eq ""} {
    return "-"
  }
  return [format %.1f [expr {[get_property $capture arrival_max_rise] - [get_property $launch arrival_max_rise]}]]
}

proc clock_pin {name} {
  if {![regexp {^(.*)/[^/]+$} $name -> instance]} {
    return ""
  }
  set pin [get_pins -quiet $instance/CLK]
  return [expr {[llength $pin] == 1 ? $pin : ""}]
}

set output [open $report_path w]
puts $output [format "%-9s %-36s %-5s %-8s %-8s %-8s %s" slack_ps class cells cell_ps wire_ps skew_ps "startpoint -> endpoint"]
foreach class [lsort -command {apply {{a b} {
    upvar worst worst
    expr {[lindex [dict get $worst $a] 0] < [lindex [dict get $worst $b] 0] ? -1 : 1}
  }}} [dict keys $worst]] {
  lassign [dict get $worst $class] slack start end path_end
  lassign [split_path $path_end] cells cell_delay wire_delay
  set skew [clock_skew $start $end]
  puts $output [format "%-9.1f %-36s %-5d %-8.1f %-8.1f %-8s %s -> %s" $slack $class $cells \
    $cell_delay $wire_delay $skew $start $end]
}
close $output
puts "setup_classes: $counted endpoints of $core_clock in [dict size $worst] classes, written to $report_path"
