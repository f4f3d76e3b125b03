#!/usr/bin/env tclsh
# Bad input for the testbench's level check: a copy of the top whose LEVELS
# default is a fixed count instead of the package's SKETCH_LEVELS.
#
#   tclsh tests/cases/fix_top_levels.tcl rtl/lucuma_hhd.sv build/levels8/checks/levels_bad/lucuma_hhd.sv 6
#
# Built with HHD_LEVELS=8 and this copy in place of rtl/lucuma_hhd.sv, the
# design has six levels while the model has eight, and the testbench must
# fail on the PARAMS register.

lassign $argv source target levels

if {![string is integer -strict $levels]} {
  puts stderr "level count missing or not a number: '$levels'"
  exit 1
}

set file [open $source]
set text [read $file]
close $file

set follows {parameter int LEVELS = SKETCH_LEVELS}
set fixed "parameter int LEVELS = $levels"

if {[string first $follows $text] < 0} {
  puts stderr "LEVELS default not found in $source"
  exit 1
}
set text [string map [list $follows $fixed] $text]

file mkdir [file dirname $target]
set file [open $target w]
puts -nonewline $file $text
close $file
