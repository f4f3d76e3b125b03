# Hand-off views of the routed block: the LEF abstract, or the Liberty model of one corner

set view $::env(VIEW)
set views_dir $::env(VIEWS_DIR)
set pnr_dir [file dirname $::env(IN_DB)]
set flow_dir [file join [file dirname [info script]] .. flow]

# Constraints without port drivers
# The timing model would count the driving cell of the clock port into every
# arc (about 25 ps), while the parent's own cells drive these pins. The views
# are therefore written from copies of the functional SDC without the
# set_driving_cell lines.
set common_copy $views_dir/common_no_driver.sdc
set func_copy $views_dir/func_no_driver.sdc
set input [open constraints/common.sdc]
set text [regsub -all -line {^set_driving_cell .*$} [read $input] {}]
close $input
set output [open $common_copy w]
puts $output $text
close $output
set input [open $::env(SDC_FUNC)]
set text [string map [list constraints/common.sdc $common_copy] [read $input]]
close $input
set output [open $func_copy w]
puts $output $text
close $output
set ::env(SDC_FUNC) $func_copy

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
