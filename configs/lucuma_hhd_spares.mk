# Release 1.3: release 1.2 with spare-cell clusters and gated export
# registers, laid out afresh in the same outline, pins and grid
DESIGN_JSON := designs/lucuma_hhd_eco1.json
BUILD_DIR := build/spares
FLOW_VARIANT := flow/variants/spares.tcl
SPARES := 1

# The export data registers load through a clock gate, so that the load
# enable reaches none of their data inputs and the Liberty model times the
# export_ready arc as the block does.
SYNTH_EXPORT_GATING := 1

# Release 1.0.1's patched RTL, model and testbench, which its own
# configuration makes
SOURCES_CONFIG := lucuma_hhd_eco1
ECO_SOURCES := build/eco1/src

# Mode files at the grade's core period
CONFIG_SDC_FUNC := constraints/func_1500.sdc
CONFIG_SDC_SHIFT := constraints/shift_1500.sdc
CONFIG_SDC_SHARED := constraints/period_1500.sdc

# Pins are placed from release 1.0.1's LEF, as in release 1.2, and the LEF of
# release 1.3 is checked against release 1.2's.
REFERENCE_CONFIG := lucuma_hhd_eco1
REFERENCE_LEF := build/eco1/views/lucuma_hhd.lef
DROP_IN_CONFIG := lucuma_hhd_1500
DROP_IN_LEF := build/grade1500/views/lucuma_hhd.lef
