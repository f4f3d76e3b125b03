# Placed cells coloured by unit, run as: openroad -exit -no_splash scripts/unit_picture.tcl
# with PLATFORM_DIR, DEF and PNG in the environment and QT_QPA_PLATFORM=offscreen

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

# Units by the first part of the instance name. A unit's place in the list
# is its highlight group, and the GUI fixes each group's colour.
set units {
  {"hash and input"       green        {u_ingress u_hash}}
  {"trackers"             yellow       {g_tracker u_tracker_delay}}
  {"row 0"                cyan         {u_row0}}
  {"row 1"                magenta      {u_row1}}
  {"row 2"                red          {u_row2}}
  {"estimator"            dark_green   {u_estimator u_estimator_delay}}
  {"register port"        dark_magenta {u_regs}}
  {"key store and export" blue         {u_keystore u_keystore_delay shadow_level_read}}
}
set group_of {}
set group 0
foreach unit $units {
  foreach prefix [lindex $unit 2] {
    dict set group_of $prefix $group
  }
  incr group
}

# Named cells
set frontier {}
foreach inst [$block getInsts] {
  regexp {^[A-Za-z0-9_]+} [$inst getName] prefix
  if {[dict exists $group_of $prefix]} {
    set unit_of($inst) [dict get $group_of $prefix]
    lappend frontier $inst
  }
}

# Synthesis leaves most logic cells without a hierarchical name. Each one
# takes the unit that most of its named loads belong to, nearest loads first,
# so logic is drawn with the registers and macros it feeds. Clock, scan-in
# and scan-enable pins take no part.
while {[llength $frontier]} {
  array unset votes
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] eq "CLOCK"
          || [[$iterm getMTerm] getName] in {SI SE}} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set source [$driver getInst]
      if {![info exists unit_of($source)]} {
        lappend votes($source) $unit_of($inst)
      }
    }
  }
  set frontier {}
  foreach source [array names votes] {
    set best -1
    foreach group [lsort -unique $votes($source)] {
      set count [llength [lsearch -all $votes($source) $group]]
      if {$count > $best} {
        set best $count
        set unit_of($source) $group
      }
    }
    lappend frontier $source
  }
}

# Figures
# Named counts the cells that carry the unit's name, and cells adds the logic
# assigned to it.
# The middle box holds 90% of the cells in each direction, so a few strays
# do not hide where the unit lies.
proc figures {label colour insts} {
  set named 0
  set xs {}
  set ys {}
  foreach inst $insts {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[regexp {^[A-Za-z0-9_]+} [$inst getName] prefix] && [dict exists $::group_of $prefix]} {
      incr named
    }
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
  }
  set count [llength $xs]
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set low [expr {int(0.05 * $count)}]
  set high [expr {int(0.95 * $count) - 1}]
  puts [format "%-21s %-12s %6d %6d  %5.1f %5.1f to %5.1f %5.1f  %5.1f %5.1f to %5.1f %5.1f  %5.1f %5.1f" \
    $label $colour $named $count \
    [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end] \
    [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high] \
    [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}]]
}

foreach inst [array names unit_of] {
  lappend members($unit_of($inst)) $inst
}
puts [format "%-21s %-12s %6s %6s  %-27s %-27s %s" unit colour named cells \
  "bounding box (um)" "middle box (um)" "centroid (um)"]
set group 0
foreach unit $units {
  figures {*}[lrange $unit 0 1] $members($group)
  incr group
}

# The key window and the write queues belong to the key store but are
# placed beside the digest input, so their named cells are shown apart.
foreach {label pattern} {
  "  key window"   {u_keystore.g_window*}
  "  write queues" {u_keystore.g_queue*}
  "  export"       {u_keystore.u_export*}
} {
  set insts {}
  foreach inst $members([dict get $group_of u_keystore]) {
    if {[string match $pattern [$inst getName]]} {
      lappend insts $inst
    }
  }
  figures $label blue $insts
}

set grey {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![info exists unit_of($inst)] && [$master getType] eq "CORE" && ![string match DECAP* [$master getName]]} {
    regexp {^[^0-9]*} [$inst getName] kind
    set kind [string trim $kind _]
    dict incr grey [expr {$kind eq "" ? "unnamed" : $kind}]
  }
}
puts "no unit: [tcl::mathop::+ {*}[dict values $grey]] cells"
dict for {kind count} $grey {
  puts [format "  %-21s %6d" $kind $count]
}

# Picture
# Highlights need the GUI, so the drawing runs inside gui::show, which closes
# again when it returns.
proc draw {} {
  foreach inst [array names ::unit_of] {
    gui::highlight_inst [$inst getName] $::unit_of($inst)
  }
  set die [$::block getDieArea]
  set width [expr {[$die xMax] / double($::dbu)}]
  set height [expr {[$die yMax] / double($::dbu)}]

  # Legend in a strip below the die
  set column 0
  foreach unit $::units {
    lassign $unit label colour
    set x [expr {2 + ($column % 4) * $width / 4}]
    set y [expr {-6 - 8 * ($column / 4)}]
    add_label -position [list $x $y] -anchor "left center" -color $colour -size 14 "\u2588\u2588"
    add_label -position [list [expr {$x + 9}] $y] -anchor "left center" -color white -size 12 $label
    incr column
  }

  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  save_image -width 900 -area [list -1 -20 [expr {$width + 1}] [expr {$height + 1}]] $::env(PNG)
}
gui::show draw false
