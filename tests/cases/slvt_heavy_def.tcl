#!/usr/bin/env tclsh
# Bad input for scripts/check_targets.tcl: a copy of a placed DEF in which
# every other logic cell is swapped for its SLVT twin, about 50% SLVT.
#
#   tclsh tests/cases/slvt_heavy_def.tcl build/pnr/4_place.def build/checks/targets/slvt_heavy.def
#
# The check must then report FAIL for slvt_share and exit with 1.

lassign $argv source target

set input [open $source]
file mkdir [file dirname $target]
set output [open $target w]

set in_components 0
set count 0
while {[gets $input line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    set in_components 0
  } elseif {$in_components
            && [regexp {^(\s*- \S+ )(\S+)_ASAP7_75t_L( .*)$} $line -> head cell tail]
            && ![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    if {[incr count] % 2 == 0} {
      set line "${head}${cell}_ASAP7_75t_SL$tail"
    }
  }
  puts $output $line
}
close $input
close $output
