#!/usr/bin/env tclsh
# Bad input for the four-state reset check: a copy of the export unit whose
# export_valid flop has lost its reset.
#
#   tclsh tests/cases/drop_export_valid_reset.tcl rtl/hhd_export.sv build/checks/reset/bad/hhd_export.sv
#
# With the copy in place of rtl/hhd_export.sv the check must report
# export_valid unknown and fail.

lassign $argv source target

set file [open $source]
set text [read $file]
close $file

set with_reset {    if (reset) begin
      export_valid <= 1'b0;
    end else if (export_ready || !export_valid) begin}
set without_reset {    if (export_ready || !export_valid) begin}

if {[string first $with_reset $text] < 0} {
  puts stderr "export_valid reset not found in $source"
  exit 1
}
set text [string map [list $with_reset $without_reset] $text]

file mkdir [file dirname $target]
set file [open $target w]
puts -nonewline $file $text
close $file
