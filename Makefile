# Lucuma-HHD build

SHELL := bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS ?= 4
LEVELS ?= 6
SEED ?= 1
BENCH_TESTS ?= workload

TOP := lucuma_hhd
TOP_PARAMS := LEVELS=$(LEVELS)
BENCH_TOP := lucuma_hhd_tb

include tools/tools.mk

# Folders
# build/ may be a link to a cache folder or a plain folder.
BUILD_DIR := build
KIT_SOURCE ?= $(FLOW_HOME)/platforms/asap7
PLATFORM_DIR := $(BUILD_DIR)/kit/asap7
KIT_READY := $(BUILD_DIR)/kit/asap7.ready
STAMPS := $(BUILD_DIR)/stamps
LOGS := $(BUILD_DIR)/logs
SYNTH_DIR := $(BUILD_DIR)/synth
PNR_DIR := $(BUILD_DIR)/pnr

# Sources
RTL := rtl/hhd_pkg.sv $(filter-out rtl/hhd_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MODELS := $(sort $(wildcard tb/cells/*.sv tb/macros/*.sv))
BENCH_FILES = $(RTL) model/hhd_model_pkg.sv $(MODELS) tb/lucuma_hhd_tb.sv
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
SDC_FILES := $(SDC_FUNC) $(SDC_SHIFT) constraints/common.sdc /opt/signoff/sdc.tcl
NETLIST := $(SYNTH_DIR)/$(TOP).v

# Layout stages read these from their environment.
export PLATFORM_DIR BUILD_DIR NETLIST SDC_FUNC SDC_SHIFT THREADS

.PHONY: all kit synth floorplan scan pdn place lint bench clean FORCE
all: place

kit: $(KIT_READY)
synth: $(NETLIST)
floorplan: $(PNR_DIR)/1_floorplan.odb
scan: $(PNR_DIR)/2_scan.odb
pdn: $(PNR_DIR)/3_pdn.odb
place: $(PNR_DIR)/4_place.odb

$(STAMPS) $(LOGS) $(SYNTH_DIR) $(PNR_DIR):
	mkdir -p "$$(readlink -m $(BUILD_DIR))" $@

# Content stamps
# Each stage's stamp is remade on every call but rewritten only when the
# content of its inputs changes, and the stage's outputs depend on the stamp.
FORCE:

# Kit
$(STAMPS)/kit.sum: FORCE | $(STAMPS)
	@scripts/stamp.sh $@ scripts/kit_setup.sh $(KIT_SOURCE)

$(KIT_READY): $(STAMPS)/kit.sum
	scripts/kit_setup.sh $(KIT_SOURCE) $(PLATFORM_DIR)
	touch $@

# Synthesis
SYNTH_INPUTS = $(STAMPS)/kit.sum tools/synth.tcl $(RTL) $(SDC_FUNC) constraints/common.sdc /opt/signoff/sdc.tcl

$(STAMPS)/synth.sum: FORCE $(KIT_READY) | $(STAMPS)
	@scripts/stamp.sh $@ --text "$(SYNTH) $(TOP_PARAMS)" $(SYNTH_INPUTS)

$(NETLIST) $(SYNTH_DIR)/report.txt &: $(STAMPS)/synth.sum | $(SYNTH_DIR) $(LOGS)
	TOP=$(TOP) TOP_PARAMS="$(TOP_PARAMS)" RTL_FILES="$(RTL)" SYNTH_DIR=$(SYNTH_DIR) \
	$(SYNTH) 2>&1 | tee $(LOGS)/synth.log

# Layout
# Every stage also depends on the shared flow scripts, such as settings.tcl.
FLOW_STAGES := floorplan scan_swap pdn place cts route finish
FLOW_SHARED = $(filter-out $(FLOW_STAGES:%=flow/%.tcl),$(wildcard flow/*.tcl))

# $(call layout_stage,TARGET,SCRIPT,INPUT,OUTPUTS): the first output is OUT_DB
define layout_stage
$(STAMPS)/$(1).sum: FORCE $(3) | $(STAMPS)
	@scripts/stamp.sh $$@ --text "$$(PNR)" $$(STAMPS)/kit.sum flow/$(2).tcl $$(FLOW_SHARED) $$(SDC_FILES) $(3)

$(4) &: $(STAMPS)/$(1).sum | $(PNR_DIR) $(LOGS)
	IN_DB=$(filter %.odb,$(3)) OUT_DB=$(firstword $(4)) \
	$$(PNR) flow/$(2).tcl 2>&1 | tee $(LOGS)/$(1).log
endef

$(eval $(call layout_stage,floorplan,floorplan,$(NETLIST),$(PNR_DIR)/1_floorplan.odb))
$(eval $(call layout_stage,scan,scan_swap,$(PNR_DIR)/1_floorplan.odb,$(PNR_DIR)/2_scan.odb))
$(eval $(call layout_stage,pdn,pdn,$(PNR_DIR)/2_scan.odb,$(PNR_DIR)/3_pdn.odb))
$(eval $(call layout_stage,place,place,$(PNR_DIR)/3_pdn.odb,$(PNR_DIR)/4_place.odb $(PNR_DIR)/4_place.def))

# Checks
lint:
	$(LINT) $(RTL)

bench: | $(LOGS)
	status=0; \
	for test in $(BENCH_TESTS); do \
	    $(SIM) $(BENCH_FILES) +test=$$test 2>&1 | tee $(LOGS)/bench_$$test.log || status=1; \
	done; \
	exit $$status

clean:
	rm -rf $(STAMPS) $(LOGS) $(SYNTH_DIR) $(PNR_DIR) $(BUILD_DIR)/kit
