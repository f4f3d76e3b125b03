# Eight-level derivative: 24 counter macros and the key store
DESIGN_JSON := designs/lucuma_hhd_levels8.json
BUILD_DIR := build/levels8
FLOW_VARIANT := flow/variants/levels8.tcl
