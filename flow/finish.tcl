# Finish: fill, checks, final database, netlist, parasitics and timing

set ::clock_tree_built 1
set timing_corners {slow fast typical}
source [file join [file dirname [info script]] settings.tcl]

set_propagated_clock [all_clocks]
set final [file rootname $::env(OUT_DB)]

# Fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# Checks
check_antennas
run_hook finish_checks

# Final database
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $::env(OUT_DB)
write_def $final.def
write_verilog $final.v
write_sdc $final.sdc

# Parasitics
# The kit has one set of extraction rules, so each corner gets the same
# values, written to a file of its own for the tools that read one a corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
foreach corner $timing_corners {
  write_spef ${final}_$corner.spef
  read_spef -corner $corner ${final}_$corner.spef
}

# The final constraints count the port budgets from the register nearest the
# mean arrival on extracted wires, as the route stage's repair did.
if {[info exists port_reference_on_wires] && $port_reference_on_wires} {
  read_sdc $::env(SDC_FUNC)
  unset_case_analysis [get_ports scan_en]
  set_propagated_clock [all_clocks]
  write_sdc $final.sdc
}

# Timing on extracted wires
report_stage_figures final
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_latency -corner typical
run_hook stage_reports
