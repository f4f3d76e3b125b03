# Release 1.5: release 1.4's function at four levels, 12 counter macros and
# the key store, in an outline of its own at the 1.5 GHz grade's targets
DESIGN_JSON := designs/lucuma_hhd_levels4.json
BUILD_DIR := build/levels4
FLOW_VARIANT := flow/variants/levels4.tcl
SPARES := 1

# Sources: release 1.4's, the released RTL, model and testbench with the
# patches of both ECOs and the memory-gate revision. The level count is the
# design description's define. The derivative's own patch changes no RTL: it
# lets the testbench's clear run set up its epoch-end cases within the
# four-level epoch floor.
ECO_SOURCES := $(BUILD_DIR)/src
SOURCE_PATCHES := eco/eco1 eco/eco2 revisions/lowpower revisions/levels4
ADDED_RTL := rtl/hhd_memory_clock_gate.sv
RTL_KIT_CELLS := ICGx8DC_ASAP7_75t_L

# The export data registers stay clock-gated, as in releases 1.3 to 1.4.
SYNTH_EXPORT_GATING := 1

# Mode files at the grade's core period
CONFIG_SDC_FUNC := constraints/func_1500.sdc
CONFIG_SDC_SHIFT := constraints/shift_1500.sdc
CONFIG_SDC_SHARED := constraints/period_1500.sdc

# Memory clock gates: two a counter macro and one a key-store macro
MEMORY_GATE_COUNT := 26
