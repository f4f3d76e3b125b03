# Release 1.4: release 1.3.1 with every memory clock pin gated by its own
# enable, laid out afresh in the same outline, pins and grid
DESIGN_JSON := designs/lucuma_hhd_lowpower.json
BUILD_DIR := build/lowpower
FLOW_VARIANT := flow/variants/lowpower.tcl
SPARES := 1

# Sources: the released RTL, model and testbench with the patches of both
# ECOs, then the revision's own patch, which adds the memory clock gates in
# the memory wrappers and no ECO. The locked testbench and model with the two
# ECO patches are its reference.
ECO_SOURCES := $(BUILD_DIR)/src
SOURCE_PATCHES := eco/eco1 eco/eco2 revisions/lowpower
ADDED_RTL := rtl/hhd_memory_clock_gate.sv
RTL_KIT_CELLS := ICGx8DC_ASAP7_75t_L

# The export data registers stay clock-gated, as in releases 1.3 and 1.3.1.
SYNTH_EXPORT_GATING := 1

# Mode files at the grade's core period
CONFIG_SDC_FUNC := constraints/func_1500.sdc
CONFIG_SDC_SHIFT := constraints/shift_1500.sdc
CONFIG_SDC_SHARED := constraints/period_1500.sdc

# Pins are placed from release 1.0.1's LEF, as in releases 1.2 and 1.3, and
# the LEF of release 1.4 is checked against release 1.3's.
REFERENCE_CONFIG := lucuma_hhd_eco1
REFERENCE_LEF := build/eco1/views/lucuma_hhd.lef
DROP_IN_CONFIG := lucuma_hhd_spares
DROP_IN_LEF := build/spares/views/lucuma_hhd.lef
