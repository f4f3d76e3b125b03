# Memory clock gates and spare clusters over the routed block, run as:
# openroad -exit -no_splash scripts/gates_picture.tcl with PLATFORM_DIR, DEF
# and PNG in the environment and QT_QPA_PLATFORM=offscreen

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_lef $platform_dir/lef/fakeram_256x64.lef
read_def $::env(DEF)
set block [ord::get_db_block]

# Gates with their buffers, and spares
set gate_cells {}
set spare_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match *u_ram*_gate.u_icg $name] || [string match *u_ram*_clock_buffer $name]} {
    lappend gate_cells $inst
  } elseif {[string match spare_* $name]} {
    lappend spare_cells $inst
  }
}
puts "gates_picture: [llength $gate_cells] gate and buffer cells, [llength $spare_cells] spare cells"
if {[llength $gate_cells] == 0 || [llength $spare_cells] == 0} {
  puts "FAIL  gates_picture: no gates or no spares in $::env(DEF)"
  exit 1
}

# Highlights need the GUI, so the drawing runs inside gui::show.
proc draw {} {
  foreach inst $::spare_cells {
    gui::highlight_inst [$inst getName] 1
  }
  foreach inst $::gate_cells {
    gui::highlight_inst [$inst getName] 0
  }
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  save_image -width 900 $::env(PNG)
}
gui::show draw false
