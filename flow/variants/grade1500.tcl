# 1.5 GHz speed grade: figures that differ from release 1.0

# Pins
# Every signal pin stands where release 1.0.1 has it, read from that
# release's LEF, so the grade drops into the same place in the chip.
set pin_reference_lef $::env(PIN_REFERENCE_LEF)

# Power grid below M8
# The grade keeps 1.3% of drop per rail, against release 1.0.1's 1.55% at the
# grade's power. The core straps on M5 and M6 stand twice as dense, so that no
# row segment beside a macro halo is more than 2.7 um of rail from a via
# stack, and M7 twice as dense in the core and over the counter macros.
set core_m5_pitch 2.7
set core_m6_pitch 2.7
set core_m7_pitch 5.4
set counter_m7_pitch 2.16
