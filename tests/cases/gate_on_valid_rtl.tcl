#!/usr/bin/env tclsh
# Bad input for the gate activity probe: copies of the counter wrapper and the
# row in which every counter macro's read clock gate is enabled by the row's
# s4_valid and its write clock gate by s7_valid, in both banks, while the
# macro's own enable pins keep their bank's enables.
#
#   tclsh tests/cases/gate_on_valid_rtl.tcl build/levels4/src build/levels4/checks/gate_activity/valid
#
# This is the RTL form of gate_on_valid.py. Each macro then sees an edge in
# every cycle with a digest in the stage, about twice its bank's share. The
# macro ignores the extra edges, so the testbench passes and the gates' own
# probe passes, but the probe at the macro pins must fail.

lassign $argv sources target

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc replace {text from to path} {
  if {[string first $from $text] < 0} {
    puts stderr "not found in $path: $from"
    exit 1
  }
  return [string map [list $from $to] $text]
}

# Wrapper with separate gate enables
set wrapper [file join $sources rtl hhd_counter_ram.sv]
set text [read_text $wrapper]
set text [replace $text \
  "  input  logic        read_enable,\n" \
  "  input  logic        read_enable,\n  input  logic        read_gate_enable,\n" \
  $wrapper]
set text [replace $text \
  "  input  logic        write_enable,\n" \
  "  input  logic        write_enable,\n  input  logic        write_gate_enable,\n" \
  $wrapper]
set text [replace $text \
  "  hhd_memory_clock_gate u_read_gate (\n    .clk(clk),\n    .enable(read_enable)," \
  "  hhd_memory_clock_gate u_read_gate (\n    .clk(clk),\n    .enable(read_gate_enable)," \
  $wrapper]
set text [replace $text \
  "  hhd_memory_clock_gate u_write_gate (\n    .clk(clk),\n    .enable(write_enable)," \
  "  hhd_memory_clock_gate u_write_gate (\n    .clk(clk),\n    .enable(write_gate_enable)," \
  $wrapper]
set wrapper_text $text

# Row with the valid flags on the gates
set row [file join $sources rtl hhd_row.sv]
set text [read_text $row]
set text [replace $text \
  "        .read_enable(s4_read_enable\[bank\]),\n" \
  "        .read_enable(s4_read_enable\[bank\]),\n        .read_gate_enable(s4_valid),\n" \
  $row]
set text [replace $text \
  "        .write_enable(s7_write_enable\[bank\]),\n" \
  "        .write_enable(s7_write_enable\[bank\]),\n        .write_gate_enable(s7_valid),\n" \
  $row]
set row_text $text

file mkdir $target
foreach {name content} [list hhd_counter_ram.sv $wrapper_text hhd_row.sv $row_text] {
  set file [open [file join $target $name] w]
  puts -nonewline $file $content
  close $file
}
puts "counter gates on s4_valid and s7_valid in [file join $target hhd_counter_ram.sv] and hhd_row.sv"
