# Specification targets of the layout that sign-off does not measure

set settings_only 1
source [file join [file dirname [info script]] .. flow settings.tcl]

set slvt_limit_pct 25.0

if {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
  set def $::env(CHECK_DEF)
} elseif {[file exists $build_dir/pnr/6_final.def]} {
  set def $build_dir/pnr/6_final.def
} else {
  set def $build_dir/pnr/4_place.def
}
if {![file exists $def]} {
  puts "FAIL  no layout to check: $def is missing"
  exit 1
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def
puts "Layout: $def"

set failures 0
proc result {item passed detail} {
  puts [format "%s  %-12s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
  if {!$passed} {
    incr ::failures
  }
}

# SLVT share
# Taps, fillers and decaps are left out of the count, since they carry no
# logic and would only dilute the share.
# Spare cells count like any other.
set instances 0
set slvt 0
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  incr instances
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  if {[info exists spare_prefix] && [string match ${spare_prefix}* [$inst getName]]} {
    incr spares
  }
}
set share [expr {$instances ? 100.0 * $slvt / $instances : 100.0}]
set spare_note [expr {[info exists spare_prefix] ? ", $spares of them spares" : ""}]
result slvt_share [expr {$instances > 0 && $share <= $slvt_limit_pct}] \
  [format "%d of %d instances SLVT (%.1f%%), at most %.0f%%%s" $slvt $instances $share $slvt_limit_pct $spare_note]

if {$failures} {
  puts "check_targets: $failures failed"
  exit 1
}
puts "check_targets: all passed"
exit 0
