# Verilog netlist of a placed or routed DEF, for simulation and equivalence

set settings_only 1
source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)

# Taps, fillers and decaps have no function and no simulation model.
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "Left out $removed physical cells"

write_verilog $::env(NETLIST_OUT)
