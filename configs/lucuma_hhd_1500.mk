# Release 1.2: release 1.0.1's function and RTL at 1.5 GHz, synthesized afresh
# and laid out in release 1.0.1's outline and pins
DESIGN_JSON := designs/lucuma_hhd_eco1.json
BUILD_DIR := build/grade1500
FLOW_VARIANT := flow/variants/grade1500.tcl

# Release 1.0.1's patched RTL, model and testbench, which its own
# configuration makes
SOURCES_CONFIG := lucuma_hhd_eco1
ECO_SOURCES := build/eco1/src

# Mode files at the grade's core period
CONFIG_SDC_FUNC := constraints/func_1500.sdc
CONFIG_SDC_SHIFT := constraints/shift_1500.sdc
CONFIG_SDC_SHARED := constraints/period_1500.sdc

# The drop-in reference: release 1.0.1's LEF gives the pins, and the grade's
# LEF is checked against it.
REFERENCE_CONFIG := lucuma_hhd_eco1
REFERENCE_LEF := build/eco1/views/lucuma_hhd.lef
