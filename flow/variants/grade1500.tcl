# 1.5 GHz speed grade: figures that differ from release 1.0

# Pins
# Every signal pin stands where release 1.0.1 has it, read from that
# release's LEF, so the grade drops into the same place in the chip.
set pin_reference_lef $::env(PIN_REFERENCE_LEF)
