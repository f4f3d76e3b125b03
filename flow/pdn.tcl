# Power grid: rails on M1/M2, straps M5 to M9, block supply pins on M9

source [file join [file dirname [info script]] settings.tcl]

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M8 and M9 carry no signals, so they are wide and dense. Every M9 strap is a
# supply pin, which puts a feed within 5.4 um of any point.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $core_m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $core_m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $core_m7_pitch -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 0.9
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Via arrays above M6 are spaced out by hand: the generated ones stand closer
# than the V6, V7 and V8 spacing rules allow.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grids keep the core straps off a band half as wide as the row halo,
# so that the first rail beside each macro still gets its via up.
set strap_halo [expr {$macro_halo / 2}]

# Counter macros
# Each one draws about 13 mA, over ten times the current density of the logic
# beside it, so it gets its own M7 straps up to M8 rather than reaching the
# sparse core ones through M6. Seven M5 pairs at 1.08 um stay 0.78 um clear
# of both edges, and so off the signal pins on the edge that faces the channel.
define_pdn_grid -name counters -macro -cells $counter_master -voltage_domains CORE \
  -halo [list $strap_halo $strap_halo $strap_halo $strap_halo]
add_pdn_stripe -grid counters -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.652 \
  -number_of_straps 7
add_pdn_stripe -grid counters -layer M7 -width 0.544 -spacing 0.096 -pitch $counter_m7_pitch -offset 1.08
add_pdn_connect -grid counters -layers {M4 M5}
add_pdn_connect -grid counters -layers {M5 M6}
add_pdn_connect -grid counters -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid counters -layers {M7 M8} -cut_pitch {0.078 0.078}

# Key store macros
define_pdn_grid -name keystore -macro -cells $keystore_master -voltage_domains CORE \
  -halo [list $strap_halo $strap_halo $strap_halo $strap_halo]
add_pdn_stripe -grid keystore -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.652
add_pdn_stripe -grid keystore -layer M7 -width 0.544 -spacing 0.096 -pitch 8.64 -offset 1.08
add_pdn_connect -grid keystore -layers {M4 M5}
add_pdn_connect -grid keystore -layers {M5 M6}
add_pdn_connect -grid keystore -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid keystore -layers {M7 M8} -cut_pitch {0.078 0.078}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUT_DB)
