# Layout settings for lucuma_hhd, sourced by every stage

# Run
set platform_dir $::env(PLATFORM_DIR)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set design_top lucuma_hhd
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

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

# Fast and typical views for the stages after placement. The macros have a
# typical view only, which stands in at every corner.
set fast_libs {}
set typical_libs {}
foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    lappend fast_libs [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib] 0]
    lappend typical_libs [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib] 0]
  }
}
lappend fast_libs $lib_dir/$counter_master.lib $lib_dir/$keystore_master.lib
lappend typical_libs $lib_dir/$counter_master.lib $lib_dir/$keystore_master.lib

set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL*}

# Floorplan
# The outline was frozen with the RTL. It came from the scan-swapped
# synthesized area at 63% utilization and 1.6:1 (design plan, Floorplan), and
# stays fixed however the netlist changes after the freeze.
set die_area {0 0 232.308 146.88}
set core_area {2.16 2.16 230.148 144.72}
# Targets that the floorplan check holds the placed design to
set core_utilization 0.63
set core_aspect 1.6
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

# Power grid below M8
# Strap pitches of the core grid and the counter macros' M7 straps. M8 and M9
# are fixed by the block's supply pins.
set core_m5_pitch 5.4
set core_m6_pitch 5.4
set core_m7_pitch 10.8
set counter_m7_pitch 4.32

# Scan
set scan_chains 16
set cfg_chain 15
set core_clock clk
set cfg_clock cfg_clk
set sync_first_stage {sync[^/]*[./]stage1}

# Placement
set place_density 0.68

# Clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set clock_cluster_size 24
set clock_cluster_diameter 40

# Timing repair after the tree
# Sign-off must show at least hold_margin at FF. The router's own extraction
# reads hold up to 2 ps better than sign-off's on ordinary paths and up to
# 4.5 ps better at macro inputs, whose clock pins it finds earlier, so the
# repairs on extracted wires aim higher by these allowances (run record r08).
# The macro share goes on the macro clock pins as extra hold uncertainty, on
# top of the clock's own 8 ps. The earlier repairs work on estimated wires,
# whose error is larger than this gap, and keep hold_margin alone.
set setup_margin 10
set hold_margin 3
set hold_allowance 2
set macro_hold_allowance 2.5
set hold_repair_margin [expr {$hold_margin + $hold_allowance}]
set clock_hold_uncertainty 8

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set signal_top_layer M7
set routing_adjustment 0.25
set rcx_rules $platform_dir/rcx_patterns.rules

# Finish
# Each flavor needs its own fill, because a gap takes the implant of its neighbours.
set fill_cells {}
foreach flavor {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}

# Scan twin of a plain flop: same drive and flavor, QN only
proc scan_twin_name {master_name} {
  if {[regexp {^DFF(H|L)QN?x([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive flavor]} {
    return SDF${edge}x${drive}_$flavor
  }
  return ""
}

# Derivative
# A derivative's own settings file replaces the figures that differ from
# release 1.0, its frozen outline first.
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
  source $::env(FLOW_VARIANT)
}

if {[info exists ::settings_only]} {
  return
}

# Design
# A stage that sets timing_corners (slow, fast, typical) before sourcing this
# file is timed at each of them. The others see the slow corner alone.
set_thread_count $threads
if {[info exists ::timing_corners]} {
  define_corners {*}$::timing_corners
  foreach corner $::timing_corners {
    foreach lib [set ${corner}_libs] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $slow_libs {
    read_liberty $lib
  }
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

# Tool hooks
# A stage sources the router's own additions at named points, when the build
# gives a hook folder. Without one the stages run on plain OpenROAD commands.
proc run_hook {name} {
  if {![info exists ::env(PNR_HOOKS)]} {
    return
  }
  set path [file join $::env(PNR_HOOKS) $name.tcl]
  if {[file exists $path]} {
    uplevel #0 [list source $path]
  }
}

# Stage figures: setup at the slow corner, hold at the fast one, cells, SLVT
# share and the clock tree, on one line each for the run records
proc report_stage_figures {stage} {
  set cells 0
  set slvt 0
  set spares 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}
        || [string match DECAP* [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    if {[info exists ::spare_prefix] && [string match ${::spare_prefix}* [$inst getName]]} {
      incr spares
    }
  }
  set setup_corner [lindex [sta::corners] 0]
  set hold_corner [sta::find_corner fast]
  if {$hold_corner eq "NULL" || $hold_corner eq ""} {
    set hold_corner $setup_corner
  }
  puts [format "Stage %s: setup WNS %.1f TNS %.1f ps (%s), hold WNS %.1f TNS %.1f ps (%s)" $stage \
    [worst_slack -max -corner [$setup_corner name]] [total_negative_slack -max -corner [$setup_corner name]] \
    [$setup_corner name] [worst_slack -min -corner [$hold_corner name]] \
    [total_negative_slack -min -corner [$hold_corner name]] [$hold_corner name]]
  puts [format "Stage %s: %d cells without taps and fill, %d SLVT (%.1f%%)" $stage $cells $slvt \
    [expr {100.0 * $slvt / $cells}]]
  if {[info exists ::spare_prefix]} {
    puts [format "Stage %s: %d of the cells are spares" $stage $spares]
  }
  report_design_area
  report_clock_latency
  report_clock_skew
}

# Extra hold uncertainty on the macro clock pins, for the repair steps only.
# Pin uncertainty replaces the clock's, so the clock's own is added back.
proc add_macro_hold_allowance {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isClocked]} {
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  set_clock_uncertainty -hold [expr {$::clock_hold_uncertainty + $::macro_hold_allowance}] [get_pins $pins]
  puts "Hold allowance of $::macro_hold_allowance ps on [llength $pins] macro clock pins"
}

# Extra hold uncertainty on the registers that capture from input ports, for
# the repair on extracted wires. A configuration that sets
# port_hold_allowance gets it where sign-off read the port paths' hold
# further below the router than elsewhere.
proc add_port_hold_allowance {} {
  set block [ord::get_db_block]
  set frontier {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni {clk cfg_clk scan_en rst_n cfg_rst_n}} {
      lappend frontier [$bterm getNet]
    }
  }
  set pins {}
  set seen {}
  for {set depth 0} {$depth < 8 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $seen $cell] || [[$cell getMaster] isBlock]} {
          continue
        }
        dict set seen $cell 1
        if {[$cell findITerm CLK] ne "NULL"} {
          lappend pins [get_pins [$cell getName]/CLK]
          continue
        }
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  set_clock_uncertainty -hold [expr {$::clock_hold_uncertainty + $::port_hold_allowance}] $pins
  puts "Hold allowance of $::port_hold_allowance ps on [llength $pins] register clock pins behind input ports"
}

# Routing layers, once the floorplan has tracks
if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
