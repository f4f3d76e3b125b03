#!/usr/bin/env tclsh
# Bad input for the testbench: copies of the counter wrapper and the row in
# which each counter macro's read clock gate is enabled by the other bank's
# read enable, while the macro's own read enable pin keeps its bank's.
#
#   tclsh tests/cases/swap_read_gate_enable.tcl build/lowpower/src build/lowpower/checks/gates_bad
#
# With both copies in place of the patched ones, a read finds its macro's
# clock stopped, the bank mux takes a stale word and the testbench must fail.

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

# Wrapper with a separate read gate enable
set wrapper [file join $sources rtl hhd_counter_ram.sv]
set text [read_text $wrapper]
set text [replace $text \
  "  input  logic        read_enable,\n" \
  "  input  logic        read_enable,\n  input  logic        read_gate_enable,\n" \
  $wrapper]
set text [replace $text \
  "  hhd_memory_clock_gate u_read_gate (\n    .clk(clk),\n    .enable(read_enable)," \
  "  hhd_memory_clock_gate u_read_gate (\n    .clk(clk),\n    .enable(read_gate_enable)," \
  $wrapper]
set wrapper_text $text

# Row with the banks crossed on the read gates
set row [file join $sources rtl hhd_row.sv]
set text [read_text $row]
set text [replace $text \
  "        .read_enable(s4_read_enable\[bank\]),\n" \
  "        .read_enable(s4_read_enable\[bank\]),\n        .read_gate_enable(s4_read_enable\[1 - bank\]),\n" \
  $row]
set row_text $text

file mkdir $target
foreach {name content} [list hhd_counter_ram.sv $wrapper_text hhd_row.sv $row_text] {
  set file [open [file join $target $name] w]
  puts -nonewline $file $content
  close $file
}
puts "read gates of both banks swapped in [file join $target hhd_counter_ram.sv] and hhd_row.sv"
