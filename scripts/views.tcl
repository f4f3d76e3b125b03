# Hand-off views of the routed block: the LEF abstract, or the Liberty model of one corner

set view $::env(VIEW)
set views_dir $::env(VIEWS_DIR)
set pnr_dir [file dirname $::env(IN_DB)]
set flow_dir [file join [file dirname [info script]] .. flow]

# Constraints without port drivers
# The timing model would count the driving cell of the clock port into every
# arc (about 25 ps), while the parent's own cells drive these pins. The views
# are therefore written from copies of the functional SDC without the
# set_driving_cell lines. A mode file may source other project files, each of
# which gets its own copy, to any depth, and the source lines are pointed at
# the copies.
proc copy_without_drivers {path views_dir {sourced_by {}}} {
  if {$path in $sourced_by} {
    error "$path sources itself through [join $sourced_by { and }]"
  }
  set input [open $path]
  set text [regsub -all -line {^\s*set_driving_cell .*$} [read $input] {}]
  close $input

  set lines {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\s*source\s+)(constraints/[^/\s]+\.sdc)\s*$} $line -> command sourced]} {
      set line $command[copy_without_drivers $sourced $views_dir [concat $sourced_by [list $path]]]
    } elseif {[regexp {^\s*source\s.*constraints/} $line]} {
      error "$path: cannot point '$line' at a copy"
    }
    lappend lines $line
  }

  set copy $views_dir/[file rootname [file tail $path]]_no_driver.sdc
  set output [open $copy w]
  puts $output [join $lines "\n"]
  close $output
  return $copy
}

set ::env(SDC_FUNC) [copy_without_drivers $::env(SDC_FUNC) $views_dir]

# One corner a session. With several loaded, every model gets the slow
# corner's clock-to-output, which hides hold misses at the parent.
set ::clock_tree_built 1
if {$view eq "lef"} {
  set timing_corners {slow}
} else {
  set timing_corners [list $view]
}
source [file join $flow_dir settings.tcl]
set_propagated_clock [all_clocks]

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design_top.lef
} else {
  read_spef -corner $view $pnr_dir/6_final_$view.spef
  write_timing_model -corner $view -library_name ${design_top}_$view $views_dir/${design_top}_$view.lib
}
