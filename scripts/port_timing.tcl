# Worst setup and hold slack at every port, of the routed block or of its timing model in a parent

set corner $::env(CORNER)
set table_path $::env(PORT_TABLE)
set work_dir [file dirname $table_path]
set ::clock_tree_built 1

proc fail {message} {
  puts "FAIL  port_timing: $message"
  exit 1
}

# The reference register's early and late clock arrival, from report_arrival
proc reference_arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 4 $pin}
  set pattern "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)"
  if {![regexp $pattern $text -> early late]} {
    fail "no arrival of $clock at [get_full_name $pin]: $text"
  }
  return [list $early $late]
}

# Worst path of one port and check type: slack and common-path credit
proc port_path {port direction delay_type} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  with_output_to_variable text {
    report_checks $side $port -path_delay $delay_type -format full_clock -digits 4
  }
  if {[regexp {No paths found} $text]} {
    return {none none}
  }
  if {![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    fail "unparsed report of [get_full_name $port] ($delay_type):\n$text"
  }
  # A path to a max_delay bound has no capture clock and no credit line. The
  # credit is kept as what it adds to the slack, which for hold is the
  # negative of the required-time line.
  set credit 0.0
  regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> credit
  if {$delay_type eq "min"} {
    set credit [format %.4f [expr {0.0 - $credit}]]
  }
  return [list $slack $credit]
}

if {![info exists ::env(TIMING_MODEL)]} {
  # Flat block on its own parasitics, as the finish stage times it
  set timing_corners [list $corner]
  source [file join [file dirname [info script]] .. flow settings.tcl]
  set_propagated_clock [all_clocks]
  read_spef -corner $corner $::env(SPEF)

  # Reference registers
  # The budgets were given their reference registers when the SDC was read,
  # so they are taken from the constraints as written, not chosen again.
  set written $work_dir/flat_$corner.sdc
  write_sdc $written
  set input [open $written]
  set sdc_text [read $input]
  close $input
  set references {}
  foreach line [split $sdc_text "\n"] {
    if {[regexp {^set_input_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]*)\}\]} \
           $line -> clock pin_name] && ![dict exists $references $clock]} {
      set pin [get_pins $pin_name]
      if {[llength $pin] != 1} {
        fail "reference register $pin_name of $clock not found"
      }
      dict set references $clock [list $pin_name {*}[reference_arrival $pin $clock]]
    }
  }
  foreach clock {clk cfg_clk} {
    if {![dict exists $references $clock]} {
      fail "no reference register for $clock in $written"
    }
  }
} else {
  # Timing model in a parent that brings every pin of the block to a port
  set settings_only 1
  source [file join [file dirname [info script]] .. flow settings.tcl]
  foreach lib [set ${corner}_libs] {
    read_liberty $lib
  }
  read_liberty $::env(TIMING_MODEL)

  # Parent netlist
  set model_cell [get_lib_cells */$design_top]
  if {[llength $model_cell] != 1} {
    fail "no cell $design_top in $::env(TIMING_MODEL)"
  }
  set buses {}
  foreach lib_pin [get_lib_pins -of_objects $model_cell] {
    set name [get_name $lib_pin]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
      dict lappend buses $base $index
    } else {
      set base $name
      dict set buses $base {}
    }
    dict set direction $base [get_property $lib_pin direction]
  }
  set declarations {}
  set connections {}
  dict for {base indices} $buses {
    set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
    lappend declarations "  [dict get $direction $base] $range$base"
    lappend connections "    .$base\($base\)"
  }
  set parent_netlist $work_dir/parent_$corner.v
  set output [open $parent_netlist w]
  puts $output "module ${design_top}_parent (\n[join $declarations ",\n"]\n);\n"
  puts $output "  $design_top block (\n[join $connections ",\n"]\n  );\nendmodule"
  close $output
  read_verilog $parent_netlist
  link_design ${design_top}_parent

  # Parent constraints, as the block's own
  # The parent holds no register, so at_mean_arrival falls back to the clock
  # edge at the parent's port, and the model's slacks count from there. The
  # comparison moves them to the flat run's reference. scan_en is freed as
  # the views were written with it free.
  read_sdc $::env(SDC_FUNC)
  unset_case_analysis [get_ports scan_en]

  # The clocks must be propagated. With ideal clocks the STA moves the
  # model's clock pin back by the model's clock tree path, taking the short
  # one where a check needs the long one, and the port slacks came out 20 to
  # 50 ps optimistic at SS against the flat block.
  set_propagated_clock [all_clocks]
  set references {}
}

# Table
set output [open $table_path w]
dict for {clock reference} $references {
  puts $output "reference $clock $reference"
}
set clock_ports [get_ports {clk cfg_clk}]
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  puts $output "port $name $direction"
  if {$port in $clock_ports} {
    continue
  }
  puts $output "slack $name [port_path $port $direction max] [port_path $port $direction min]"
}
close $output
puts "port_timing: $corner table in $table_path"
