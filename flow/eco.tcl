# ECO on the routed block: repair the last misses on extracted wires and reroute

set ::clock_tree_built 1
set timing_corners {slow fast}
source [file join [file dirname [info script]] settings.tcl]

set_propagated_clock [all_clocks]
add_macro_hold_allowance
set pnr_dir [file dirname $::env(IN_DB)]
set eco [file rootname $::env(OUT_DB)]

# Extracted parasitics of the final block
foreach corner $timing_corners {
  read_spef -corner $corner $pnr_dir/6_final_$corner.spef
}
report_stage_figures eco_start

# Repair
# Only ends that miss are repaired: setup below 0, hold below the repair
# margin, which allows for the gap between these parasitics and sign-off's.
# A repair run on a clean block still pads near misses, which costs rerouting
# for nothing.
remove_fillers
global_route -start_incremental
repair_design
if {[worst_slack -max] < 0} {
  repair_timing -setup -setup_margin 0
}
if {[worst_slack -min] < $hold_repair_margin} {
  repair_timing -hold -hold_margin $hold_repair_margin
}
detailed_placement
global_route -end_incremental
check_placement -verbose

# Reroute the nets that changed
detailed_route -output_drc ${eco}_drc.rpt -verbose 1

# Fill and outputs
filler_placement $fill_cells
global_connect
write_db $::env(OUT_DB)
write_def $eco.def
write_verilog $eco.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
foreach corner $timing_corners {
  write_spef ${eco}_$corner.spef
  read_spef -corner $corner ${eco}_$corner.spef
}
report_stage_figures eco
