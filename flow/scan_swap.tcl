# Scan flop swap, before the power grid and placement

source [file join [file dirname [info script]] settings.tcl]

set db [ord::get_db]
set block [ord::get_db_block]

# The instance is rebuilt rather than given a new master, because the scan
# flop has two pins more and odb swaps only between equal pin lists.
set swapped 0
set inverted 0
foreach inst [$block getInsts] {
  set twin [$db findMaster [scan_twin_name [[$inst getMaster] getName]]]
  if {$twin eq "NULL" || $twin eq ""} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      dict set connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  foreach pin {CLK D QN} {
    if {[dict exists $connections $pin]} {
      [$flop findITerm $pin] connect [dict get $connections $pin]
    }
  }

  # A Q-only flop gets an inverter behind the twin's QN
  if {[dict exists $connections Q]} {
    regexp {_(ASAP7_75t_[A-Z]+)$} [$twin getName] -> flavor
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_$flavor] ${name}_q]
    set qn_net [odb::dbNet_create $block ${name}_qn]
    [$flop findITerm QN] connect $qn_net
    [$inverter findITerm A] connect $qn_net
    [$inverter findITerm Y] connect [dict get $connections Q]
    incr inverted
  }
  incr swapped
}

puts "Scan swap: $swapped flops, $inverted of them with an inverter for Q"
report_design_area

write_db $::env(OUT_DB)
