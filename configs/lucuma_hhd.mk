# Release 1.0: six levels, 18 counter macros and the key store
DESIGN_JSON := design.json
BUILD_DIR := build
FLOW_VARIANT :=
