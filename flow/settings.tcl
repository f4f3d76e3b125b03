# Layout settings for lucuma_hhd, sourced by every stage

# Run
set platform_dir $::env(PLATFORM_DIR)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set design_top lucuma_hhd
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Kit views at the slow corner
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavor {L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set counter_master fakeregfile_64x64
set keystore_master fakeram_256x64
set macro_lefs [list $platform_dir/lef/$counter_master.lef $platform_dir/lef/$keystore_master.lef]

# LVT is the main flavor and SLVT serves timing repair.
set lib_dir $platform_dir/lib/NLDM
set slow_libs {}
foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    lappend slow_libs [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib] 0]
  }
}
lappend slow_libs $lib_dir/$counter_master.lib $lib_dir/$keystore_master.lib

set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL*}

# Floorplan
set core_utilization 0.63
set core_aspect 1.6
set core_margin 2.16
set macro_halo 2.0
# A row segment under 14 um beside a macro gets no tap, so a channel must
# hold that much row between the halos.
set min_channel [expr {14.0 + 2 * $macro_halo + 0.4}]
set keystore_channel 19.44
set export_band 10.8
set channel_density 60
set south_pin_layer M5
set west_pin_layer M4
set tap_distance 25
set tap_reach 30.0

# Scan
set scan_chains 16
set cfg_chain 15
set core_clock clk
set cfg_clock cfg_clk
set sync_first_stage {sync[^/]*[./]stage1}

# Placement
set place_density 0.68

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set signal_top_layer M7

# Scan twin of a plain flop: same drive and flavor, QN only
proc scan_twin_name {master_name} {
  if {[regexp {^DFF(H|L)QN?x([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive flavor]} {
    return SDF${edge}x${drive}_$flavor
  }
  return ""
}

if {[info exists ::settings_only]} {
  return
}

# Design
set_thread_count $threads
foreach lib $slow_libs {
  read_liberty $lib
}
if {[info exists ::env(IN_DB)] && $::env(IN_DB) ne ""} {
  read_db $::env(IN_DB)
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design $design_top
}
read_sdc $::env(SDC_FUNC)
# The functional SDC holds scan_en at 0, as sign-off's functional mode does.
# The layout frees it so that the shift paths are buffered and repaired for
# hold along with the rest.
unset_case_analysis [get_ports scan_en]
set sdc_shift [expr {[info exists ::env(SDC_SHIFT)] ? $::env(SDC_SHIFT) : ""}]
set_dont_use $dont_use_cells

# Parasitics
source $platform_dir/setRC.tcl
# The kit estimates clock wire at 51 ohm/um, which is M2; the tree runs on M5
# and above, so estimate it as M5 (19 ohm/um).
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Routing layers, once the floorplan has tracks
if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
