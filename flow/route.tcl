# Routing: global route, repair on its wires, detailed route

set ::clock_tree_built 1
set timing_corners {slow fast}
source [file join [file dirname [info script]] settings.tcl]

set_propagated_clock [all_clocks]
set pnr_dir [file dirname $::env(OUT_DB)]

# Global route
# The stage stops here on any overflow, because detailed routing would only
# turn it into DRC markers.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $pnr_dir/6_groute_congestion.rpt
estimate_parasitics -global_routing
report_stage_figures groute_built

# Repair on global routes
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
report_stage_figures groute
run_hook stage_reports
write_db $pnr_dir/6_groute.odb

# Antennas
# The kit's LEF has no antenna rules, so this is a check only.
check_antennas -report_file $pnr_dir/6_antenna.rpt

# Detailed route
detailed_route -output_drc $pnr_dir/6_route_drc.rpt -verbose 1

# Port budgets on extracted wires
# The constraints were read on the tree database, whose clock nets had no
# wires yet, so the register that the port budgets count from can lie well
# off the mean arrival once the tree is routed (14 ps late at FF in release
# 1.4). A configuration that sets port_reference_on_wires reads them again on
# the router's extraction, so the repair judges the port paths from the
# register that sign-off picks. The timer takes the extraction only through a
# parasitics file. Each port keeps its clock and edge, so no input delay with
# a reference pin is deleted.
if {[info exists port_reference_on_wires] && $port_reference_on_wires} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  set wires_spef $pnr_dir/6_route_wires.spef
  write_spef $wires_spef
  foreach corner $timing_corners {
    read_spef -corner $corner $wires_spef
  }
  file delete $wires_spef
  read_sdc $::env(SDC_FUNC)
  unset_case_analysis [get_ports scan_en]
  set_propagated_clock [all_clocks]
}

# Repair on extracted wires, with the allowances for sign-off's extraction
add_macro_hold_allowance
if {[info exists port_hold_allowance]} {
  add_port_hold_allowance
}
run_hook route_repair
check_antennas -report_file $pnr_dir/6_antenna.rpt

write_db $::env(OUT_DB)
