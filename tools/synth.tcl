# Synthesis script; its inputs come from the environment that the Makefile sets

set platform $::env(PLATFORM_DIR)
set top $::env(TOP)
set out_dir $::env(SYNTH_DIR)
set lib_dir $platform/lib/NLDM
file mkdir $out_dir

set_thread_count $::env(FLOW_THREADS)

# Liberty, slow corner
# The first file sets the units (ps, fF), so the macros' views, in ns and pF,
# come last.
foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib]
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeram_256x64.lib

# LEF and wire values
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram_256x64.lef
flow_source $platform/setRC.tcl

# Cells
# Every flop must have a scan twin with the same clock edge and no
# asynchronous pin, because the layout swaps DFFHQNx1-x3 for SDFHx1-x3.
# DFFHQx4 has Q but no scan twin. Scan flops and clock gates stay out of
# mapping, and the clock gates that the RTL instantiates are kept below.
# FAx1 is barred too. It is slow at SS and weak into long wires, and with it
# the estimator's suffix sums were the worst paths after placement.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG*
    DFFHQx4_* DFFL* DFFASRHQN* DHL* DLL*
    FAx1_*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Registers
# Keep every register of the RTL under its own name and polarity, so that
# the sign-off's register-by-register checks can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
set defines {}
foreach define $::env(RTL_DEFINES) {
    lappend defines -define $define
}
read_rtl -top $top {*}$defines {*}$::env(RTL_FILES)
link_design

# Clock gates
# A gate whose enable is constant would be removed, so the ICG inside every
# clock gate wrapper is held as placed. Filtering on ref_name here would also
# look at registers, which have no cell yet.
set clock_gates [get_cells -quiet *u_icg]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# Constraints, functional mode
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

# Export data clock gate
# Only a configuration that sets SYNTH_EXPORT_GATING gets it. The output
# register then loads its new beat straight into D, and the load enable,
# export_ready or an empty register, reaches only the gate's enable.
set export_gating [expr {[info exists ::env(SYNTH_EXPORT_GATING)] && [string is true -strict $::env(SYNTH_EXPORT_GATING)]}]
if {$export_gating} {
    set export_gate ICGx2_ASAP7_75t_L
    unset_dont_use $export_gate
    set_clock_gating -cells $export_gate {u_keystore.u_export.export_data* u_keystore.u_export.export_last}
}

# Port budgets count from the mean clock arrival at the registers, which the
# SDC takes as its reference pin once the tree is built. A zero latency keeps
# synthesis from charging the tree's depth to the output ports.
set_clock_latency 0 [all_clocks]

# High effort takes about five times as long (some 40 s) and left the placer
# about 30 ps less to repair on the tracker and export paths.
synthesize -effort high

# Netlist
write_netlist $out_dir/$top.v

# Test enable of the inferred gates
# gatesyn ties the test enable of a gate that it infers low, so the export
# registers would miss every shift cycle in which their load enable is off.
# Each such gate takes scan_en instead, as the RTL's own clock gates do.
if {$export_gating} {
    set input [open $out_dir/$top.v]
    set text [read $input]
    close $input
    set pattern "(\\m$export_gate clockgate\\\$_\[0-9\]+ \\(\[^;\]*?\\.SE\\()\[^)\]*\\)"
    set inferred [regsub -all $pattern $text {\1scan_en)} text]
    if {$inferred == 0 || $inferred != [llength [get_cells -quiet clockgate\$_*]]} {
        error "test enable set on $inferred inferred clock gates of [llength [get_cells -quiet clockgate\$_*]]"
    }
    set output [open $out_dir/$top.v w]
    puts -nonewline $output $text
    close $output
    puts "Export clock gates: scan_en on the test enable of $inferred gates"
}

# Reports
set instances 0
set flops 0
set gates 0
set macros 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area [get_property $cell area]
    incr instances
    switch -glob -- $master {
        DFF* - SDF* { incr flops }
        ICG* { incr gates }
    }
    if {[string match fake* $master]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
}

set report [open $out_dir/report.txt w]
puts $report "Synthesis of $top (defines: [expr {$::env(RTL_DEFINES) eq "" ? "none" : $::env(RTL_DEFINES)}])"
puts $report ""
puts $report [format "%-24s %10d" "instances" $instances]
puts $report [format "%-24s %10d" "flops" $flops]
puts $report [format "%-24s %10d" "clock gates" $gates]
puts $report [format "%-24s %10d" "macros" $macros]
puts $report [format "%-24s %10d" "other cells" [expr {$instances - $flops - $gates - $macros}]]
puts $report [format "%-24s %10d" "SLVT cells" $slvt]
puts $report [format "%-24s %10.1f" "cell area (um2)" $cell_area]
puts $report [format "%-24s %10.1f" "macro area (um2)" $macro_area]
puts $report ""
close $report

report_results >> $out_dir/report.txt
report_cell_usage -flat >> $out_dir/report.txt
report_checks -path_count 4 > $out_dir/paths.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
