# Release 1.0.1: statistics cleared by a register write, an ECO on release 1.0
DESIGN_JSON := designs/lucuma_hhd_eco1.json
BUILD_DIR := build/eco1
FLOW_VARIANT :=
# The patches in eco/eco1 go on a copy of the sources, and the ECO stage
# changes release 1.0's routed database, which release 1.0's build folder
# holds.
ECO := eco1
ECO_BASE_CONFIG := lucuma_hhd
ECO_BASE_DIR := build
