# Cells of an ECO over the routed block, run as: openroad -exit -no_splash
# scripts/eco_picture.tcl with PLATFORM_DIR, DEF, PNG and ECO_PREFIX in the
# environment and QT_QPA_PLATFORM=offscreen

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_lef $platform_dir/lef/fakeram_256x64.lef
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The ECO's cells and the register unit they serve. A metal-only ECO adds no
# cell, so its cells are the spares that drive its nets.
proc drives_eco_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
        && [string match $::env(ECO_PREFIX)_* [[$iterm getNet] getName]]} {
      return 1
    }
  }
  return 0
}

set eco_cells {}
set register_cells {}
foreach inst [$block getInsts] {
  if {[string match $::env(ECO_PREFIX)_* [$inst getName]] || [drives_eco_net $inst]} {
    lappend eco_cells $inst
  } elseif {[string match u_regs.* [$inst getName]]} {
    lappend register_cells $inst
  }
}
puts "[llength $eco_cells] ECO cells, [llength $register_cells] register unit cells"

# Window around the ECO's cells
set xs {}
set ys {}
foreach inst $eco_cells {
  lassign [$inst getLocation] x y
  lappend xs $x
  lappend ys $y
}
set margin [expr {10 * $dbu}]
set area [lmap value [list [expr {max(0, [tcl::mathfunc::min {*}$xs] - $margin)}] [expr {max(0, [tcl::mathfunc::min {*}$ys] - $margin)}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] {expr {$value / double($dbu)}}]
puts "window $area um"

# Highlights need the GUI, so the drawing runs inside gui::show.
proc draw {} {
  foreach inst $::register_cells {
    gui::highlight_inst [$inst getName] 1
  }
  foreach inst $::eco_cells {
    gui::highlight_inst [$inst getName] 0
  }
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  save_image -width 900 -area $::area $::env(PNG)
}
gui::show draw false
