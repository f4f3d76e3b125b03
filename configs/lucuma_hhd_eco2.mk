# Release 1.3.1: PARAMS reads the metal revision and the epoch lengths reset
# to 2^18, a metal-only ECO on release 1.3
DESIGN_JSON := designs/lucuma_hhd_eco2.json
BUILD_DIR := build/eco2
FLOW_VARIANT := flow/variants/spares.tcl

# The patches in eco/eco1 and then eco/eco2 go on a copy of the sources, and
# the ECO stage changes release 1.3's routed database, which release 1.3's
# build folder holds.
ECO := eco2
ECO_BASE_PATCHES := eco/eco1
ECO_BASE_CONFIG := lucuma_hhd_spares
ECO_BASE_DIR := build/spares

# The resynthesis of the patched RTL gates the export data registers, as
# release 1.3's synthesis does, so that both pair register by register.
SYNTH_EXPORT_GATING := 1

# Mode files at the grade's core period
CONFIG_SDC_FUNC := constraints/func_1500.sdc
CONFIG_SDC_SHIFT := constraints/shift_1500.sdc
CONFIG_SDC_SHARED := constraints/period_1500.sdc

# The bench run of the change, which must fail on release 1.3's netlist
ECO_BENCH_TESTS := reset_values
