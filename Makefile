# Lucuma-HHD build

SHELL := bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS ?= 4
# Synthesis and layout results depend on their thread count, so synthesis,
# every layout stage, lint and equivalence run with eight threads whatever the
# command line gives. THREADS serves the simulator and the sign-off command.
override FLOW_THREADS := 8
SEED ?= 1
BENCH_TESTS ?= workload

TOP := lucuma_hhd
BENCH_TOP := lucuma_hhd_tb

# Configuration
# CONFIG names the sign-off configuration: lucuma_hhd is release 1.0,
# lucuma_hhd_levels8 the eight-level derivative (1.1), lucuma_hhd_eco1 the
# statistics-clear ECO (1.0.1), lucuma_hhd_1500 its 1.5 GHz speed grade
# (1.2), lucuma_hhd_spares the grade with spare cells (1.3) and
# lucuma_hhd_eco2 the metal-only ECO on it (1.3.1). Each has its own design
# description, build folder and floorplan settings. The level count is
# defined once, in the design description, and reaches synthesis, the
# simulator, lint and equivalence as Verilog defines.
CONFIG ?= lucuma_hhd
include configs/$(CONFIG).mk
RTL_DEFINES := $(shell python3 -c 'import json, sys; \
	defines = json.load(open(sys.argv[1])).get("defines") or {}; \
	print(" ".join(f"{name}={value}" for name, value in defines.items()))' $(DESIGN_JSON))
ifneq ($(.SHELLSTATUS),0)
$(error cannot read the defines of $(DESIGN_JSON))
endif

include tools/tools.mk

# Folders
# build/ may be a link to a cache folder or a plain folder.
FLOW_HOME ?= /opt/orfs/flow
KIT_SOURCE ?= $(FLOW_HOME)/platforms/asap7
PLATFORM_DIR := $(BUILD_DIR)/kit/asap7
KIT_READY := $(BUILD_DIR)/kit/asap7.ready
STAMPS := $(BUILD_DIR)/stamps
LOGS := $(BUILD_DIR)/logs
SYNTH_DIR := $(BUILD_DIR)/synth
PNR_DIR := $(BUILD_DIR)/pnr
VIEWS_DIR := $(BUILD_DIR)/views
VIEW_CORNERS := slow typical fast
SPEF_CORNERS := slow typical fast

# Sources
# An ECO configuration builds from a patched copy of the RTL, the model and
# the testbench in its build folder. rtl/ itself stays as released. So does a
# revision that names its patch folders in SOURCE_PATCHES, and the RTL files
# that its patches add in ADDED_RTL. A configuration with SOURCES_CONFIG takes
# the patched copy that this other configuration makes.
RELEASE_RTL := rtl/hhd_pkg.sv $(filter-out rtl/hhd_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MODELS := $(sort $(wildcard tb/cells/*.sv tb/macros/*.sv))
ifdef ECO
ECO_SOURCES := $(BUILD_DIR)/src
SOURCE_PATCHES := $(ECO_BASE_PATCHES) eco/$(ECO)
endif
ifdef ECO_SOURCES
RTL := $(RELEASE_RTL:%=$(ECO_SOURCES)/%) $(ADDED_RTL:%=$(ECO_SOURCES)/%)
MODEL := $(ECO_SOURCES)/model/hhd_model_pkg.sv
BENCH := $(ECO_SOURCES)/tb/lucuma_hhd_tb.sv
else
RTL := $(RELEASE_RTL)
MODEL := model/hhd_model_pkg.sv
BENCH := tb/lucuma_hhd_tb.sv
endif
BENCH_FILES = $(RTL) $(MODEL) $(MODELS) $(BENCH)
# A configuration may name its own mode files, which read the shared ones.
SDC_FUNC := $(or $(CONFIG_SDC_FUNC),constraints/func.sdc)
SDC_SHIFT := $(or $(CONFIG_SDC_SHIFT),constraints/shift.sdc)
SDC_FILES := $(SDC_FUNC) $(SDC_SHIFT) $(CONFIG_SDC_SHARED) constraints/period.sdc constraints/common.sdc \
	/opt/signoff/sdc.tcl
NETLIST := $(SYNTH_DIR)/$(TOP).v

# Layout stages read these from their environment.
export PLATFORM_DIR BUILD_DIR NETLIST SDC_FUNC SDC_SHIFT FLOW_THREADS FLOW_VARIANT

.PHONY: all kit synth floorplan scan pdn place spares cts route finish gds views eco lint bench clean FORCE
all: place

kit: $(KIT_READY)
synth: $(NETLIST)
floorplan: $(PNR_DIR)/1_floorplan.odb
scan: $(PNR_DIR)/2_scan.odb
pdn: $(PNR_DIR)/3_pdn.odb
place: $(PNR_DIR)/4_place.odb
spares: $(PNR_DIR)/4_spares.odb
cts: $(PNR_DIR)/5_cts.odb
route: $(PNR_DIR)/6_route.odb
finish: $(PNR_DIR)/6_final.odb
gds: $(PNR_DIR)/6_final.gds
views: $(VIEWS_DIR)/$(TOP).lef $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(TOP)_%.lib)
eco: $(PNR_DIR)/7_eco.odb

$(STAMPS) $(LOGS) $(SYNTH_DIR) $(PNR_DIR) $(VIEWS_DIR):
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

# Patched sources of an ECO or a revision
ifdef SOURCE_PATCHES
# An ECO on a release that already carries an ECO applies that one's patches
# first (ECO_BASE_PATCHES names its folder), and a revision applies its
# folders in the order SOURCE_PATCHES gives.
ECO_PATCHES := $(foreach folder,$(SOURCE_PATCHES),$(sort $(wildcard $(folder)/*.patch)))

$(STAMPS)/sources.sum: FORCE | $(STAMPS)
	@scripts/stamp.sh $@ $(ECO_PATCHES) $(RELEASE_RTL) model/hhd_model_pkg.sv tb/lucuma_hhd_tb.sv

$(RTL) $(MODEL) $(BENCH) &: $(STAMPS)/sources.sum
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)/tb
	cp -r rtl model $(ECO_SOURCES)/
	cp tb/lucuma_hhd_tb.sv $(ECO_SOURCES)/tb/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SOURCES) < $$patch; \
	done
else ifdef SOURCES_CONFIG
.PHONY: patched-sources
patched-sources:
	$(MAKE) --no-print-directory CONFIG=$(SOURCES_CONFIG) sources

$(RTL) $(MODEL) $(BENCH): patched-sources
	@:
endif

# Kit cells that a revision's patches instantiate (RTL_KIT_CELLS) get
# simulation models from the kit's Liberty for the project's own RTL runs;
# tb/cells has the one that the released RTL uses.
ifdef RTL_KIT_CELLS
RTL_CELL_MODELS := $(ECO_SOURCES)/cells/kit_cells.sv
MODELS += $(RTL_CELL_MODELS)

$(RTL_CELL_MODELS): $(KIT_READY) scripts/clock_gate_models.tcl $(STAMPS)/sources.sum
	mkdir -p $(@D)
	tclsh scripts/clock_gate_models.tcl --cells "$(RTL_KIT_CELLS)" $@ $(CELL_LIBS)
endif

.PHONY: sources
sources: $(RTL) $(MODEL) $(BENCH) $(RTL_CELL_MODELS)

# Synthesis
# A configuration may have the export data registers clock-gated
# (SYNTH_EXPORT_GATING). It reaches this configuration's synthesis alone,
# not the builds of other configurations that it calls.
SYNTH_INPUTS = $(STAMPS)/kit.sum tools/synth.tcl $(RTL) $(SDC_FILES)
SYNTH_SETTINGS := $(if $(SYNTH_EXPORT_GATING),SYNTH_EXPORT_GATING=$(SYNTH_EXPORT_GATING))

$(STAMPS)/synth.sum: FORCE $(KIT_READY) $(RTL) | $(STAMPS)
	@scripts/stamp.sh $@ --text "$(SYNTH) $(RTL_DEFINES) $(FLOW_THREADS)$(if $(SYNTH_SETTINGS), $(SYNTH_SETTINGS))" \
	    $(SYNTH_INPUTS)

$(NETLIST) $(SYNTH_DIR)/report.txt &: $(STAMPS)/synth.sum | $(SYNTH_DIR) $(LOGS)
	TOP=$(TOP) RTL_DEFINES="$(RTL_DEFINES)" RTL_FILES="$(RTL)" SYNTH_DIR=$(SYNTH_DIR) $(SYNTH_SETTINGS) \
	$(SYNTH) 2>&1 | tee $(LOGS)/synth.log

# Layout
# Every stage also depends on the shared flow scripts, such as settings.tcl,
# and on the router's hooks.
FLOW_STAGES := floorplan scan_swap pdn place spares cts route finish eco eco1 eco2
FLOW_SHARED = $(filter-out $(FLOW_STAGES:%=flow/%.tcl),$(wildcard flow/*.tcl)) $(wildcard $(PNR_HOOKS)/*.tcl) \
	$(FLOW_VARIANT)

# $(call layout_stage,TARGET,SCRIPT,INPUT,OUTPUTS): the first output is OUT_DB.
# STAGE_INPUTS_TARGET names further inputs of one stage.
define layout_stage
$(STAMPS)/$(1).sum: FORCE $(3) $$(STAGE_INPUTS_$(1)) | $(STAMPS)
	@scripts/stamp.sh $$@ --text "$$(PNR)" $$(STAMPS)/kit.sum flow/$(2).tcl $$(FLOW_SHARED) $$(SDC_FILES) $(3) \
	    $$(STAGE_INPUTS_$(1))

$(4) &: $(STAMPS)/$(1).sum | $(PNR_DIR) $(LOGS)
	IN_DB=$(filter %.odb,$(3)) OUT_DB=$(firstword $(4)) \
	$$(PNR) flow/$(2).tcl 2>&1 | tee $(LOGS)/$(1).log
endef

# Pins of a drop-in configuration, from its reference release's LEF, which
# that release's own build makes
ifdef REFERENCE_CONFIG
PIN_REFERENCE_LEF := $(REFERENCE_LEF)
export PIN_REFERENCE_LEF
STAGE_INPUTS_floorplan := $(REFERENCE_LEF)

.PHONY: reference-lef
reference-lef:
	env -u PIN_REFERENCE_LEF $(MAKE) --no-print-directory CONFIG=$(REFERENCE_CONFIG) $(REFERENCE_LEF)

$(REFERENCE_LEF): reference-lef
	@:

# The drop-in check compares the LEF with DROP_IN_LEF, by default the pin
# reference itself. A later release of the same pins may stand in, made by
# its own build.
DROP_IN_CONFIG ?= $(REFERENCE_CONFIG)
DROP_IN_LEF ?= $(REFERENCE_LEF)
ifneq ($(DROP_IN_CONFIG),$(REFERENCE_CONFIG))
.PHONY: drop-in-lef
drop-in-lef:
	env -u PIN_REFERENCE_LEF $(MAKE) --no-print-directory CONFIG=$(DROP_IN_CONFIG) $(DROP_IN_LEF)

$(DROP_IN_LEF): drop-in-lef
	@:
endif
endif

ifndef ECO
$(eval $(call layout_stage,floorplan,floorplan,$(NETLIST),$(PNR_DIR)/1_floorplan.odb))
$(eval $(call layout_stage,scan,scan_swap,$(PNR_DIR)/1_floorplan.odb,$(PNR_DIR)/2_scan.odb))
$(eval $(call layout_stage,pdn,pdn,$(PNR_DIR)/2_scan.odb,$(PNR_DIR)/3_pdn.odb))
$(eval $(call layout_stage,place,place,$(PNR_DIR)/3_pdn.odb,$(PNR_DIR)/4_place.odb $(PNR_DIR)/4_place.def))
# A configuration with SPARES places its spare-cell clusters on the placed
# design, and the tree is built on that.
ifdef SPARES
$(eval $(call layout_stage,spares,spares,$(PNR_DIR)/4_place.odb,$(PNR_DIR)/4_spares.odb $(PNR_DIR)/4_spares.def))
$(eval $(call layout_stage,cts,cts,$(PNR_DIR)/4_spares.odb,$(PNR_DIR)/5_cts.odb))
else
$(eval $(call layout_stage,cts,cts,$(PNR_DIR)/4_place.odb,$(PNR_DIR)/5_cts.odb))
endif
$(eval $(call layout_stage,route,route,$(PNR_DIR)/5_cts.odb,$(PNR_DIR)/6_route.odb $(PNR_DIR)/6_groute.odb))
$(eval $(call layout_stage,finish,finish,$(PNR_DIR)/6_route.odb,$(PNR_DIR)/6_final.odb $(PNR_DIR)/6_final.def \
	$(PNR_DIR)/6_final.v $(PNR_DIR)/6_final.sdc))
# The ECO stage is the starting point of a later ECO on the signed-off
# database. Neither sign-off nor the hand-off reads its output, and make
# signoff does not build it.
$(eval $(call layout_stage,eco,eco,$(PNR_DIR)/6_final.odb,$(PNR_DIR)/7_eco.odb $(PNR_DIR)/7_eco.def))
else
# A functional ECO starts from the released routed database, which the
# release's own build makes or finds up to date. Its stage writes the same
# final files as the flow, so the GDS, views, hand-off and checks follow.
BASE_PNR_DIR := $(ECO_BASE_DIR)/pnr

.PHONY: eco-base
eco-base:
	$(MAKE) --no-print-directory CONFIG=$(ECO_BASE_CONFIG) finish

$(BASE_PNR_DIR)/6_final.odb $(BASE_PNR_DIR)/6_final.def $(BASE_PNR_DIR)/6_final.v: eco-base
	@:

$(STAMPS)/$(ECO).sum: $(KIT_READY)

$(eval $(call layout_stage,$(ECO),$(ECO),$(BASE_PNR_DIR)/6_final.odb,$(PNR_DIR)/6_final.odb $(PNR_DIR)/6_final.def \
	$(PNR_DIR)/6_final.v $(PNR_DIR)/6_final.sdc $(SPEF_CORNERS:%=$(PNR_DIR)/6_final_%.spef)))
endif

# GDS
# The cells stay instances of the kit's layouts, and the macros, which have no
# layout, stay empty.
PYTHON ?= python3
$(PNR_DIR)/6_final.gds: $(PNR_DIR)/6_final.def scripts/def2gds.py $(KIT_READY) | $(LOGS)
	$(PYTHON) scripts/def2gds.py $(PLATFORM_DIR) $< $@ 2>&1 | tee $(LOGS)/gds.log

# Hand-off views, one session a corner
VIEW_INPUTS = $(PNR_DIR)/6_final.odb scripts/views.tcl flow/settings.tcl $(SDC_FILES)

$(VIEWS_DIR)/$(TOP).lef: $(VIEW_INPUTS) | $(VIEWS_DIR) $(LOGS)
	IN_DB=$< VIEW=lef VIEWS_DIR=$(VIEWS_DIR) $(PNR) scripts/views.tcl 2>&1 | tee $(LOGS)/views_lef.log

$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEW_INPUTS) | $(VIEWS_DIR) $(LOGS)
	IN_DB=$< VIEW=$* VIEWS_DIR=$(VIEWS_DIR) $(PNR) scripts/views.tcl 2>&1 | tee $(LOGS)/views_$*.log

# Hand-off set for chip integration
HANDOFF_DIR := $(BUILD_DIR)/handoff

# Scan chain order of the routed layout, for pattern generation
SCAN_ORDER := $(VIEWS_DIR)/$(TOP)_scan_chains.txt

$(SCAN_ORDER): $(PNR_DIR)/6_final.odb scripts/scan_order.tcl scripts/scan_trace.tcl flow/settings.tcl | $(VIEWS_DIR) $(LOGS)
	IN_DB=$< SCAN_ORDER_OUT=$@ $(PNR) scripts/scan_order.tcl > $(LOGS)/scan_order.log 2>&1 \
	    || { grep -E '^(FAIL|scan_order)' $(LOGS)/scan_order.log; tail -3 $(LOGS)/scan_order.log; exit 1; }
	grep -E '^(FAIL|scan_order)' $(LOGS)/scan_order.log

# The set is written before its views are checked, so that a view check that
# fails still leaves the set to read beside the failure. make handoff fails
# with the check.
.PHONY: handoff handoff-set
handoff: handoff-set check-views

handoff-set: $(PNR_DIR)/6_final.gds views $(SCAN_ORDER)
	mkdir -p $(HANDOFF_DIR)
	cp $(SCAN_ORDER) $(HANDOFF_DIR)/
	cp $(PNR_DIR)/6_final.gds $(HANDOFF_DIR)/$(TOP).gds
	cp $(PNR_DIR)/6_final.v $(HANDOFF_DIR)/$(TOP).v
	cp $(PNR_DIR)/6_final.sdc $(HANDOFF_DIR)/$(TOP).sdc
	cp $(filter constraints/%,$(SDC_FILES)) $(HANDOFF_DIR)/
	cp $(VIEWS_DIR)/$(TOP).lef $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(TOP)_%.lib) $(HANDOFF_DIR)/
	for corner in $(SPEF_CORNERS); do \
	    cp $(PNR_DIR)/6_final_$$corner.spef $(HANDOFF_DIR)/$(TOP)_$$corner.spef; \
	done

# Pictures for the documents: the routed layout and its cells by unit
PICTURES_DIR := $(BUILD_DIR)/pictures

.PHONY: pictures
pictures: $(PNR_DIR)/6_final.def $(KIT_READY)
	mkdir -p $(PICTURES_DIR)
	QT_QPA_PLATFORM=offscreen DEF=$< PNG=$(PICTURES_DIR)/layout.png \
	    openroad -exit -no_splash scripts/layout_picture.tcl > $(PICTURES_DIR)/layout.log 2>&1
	QT_QPA_PLATFORM=offscreen DEF=$< PNG=$(PICTURES_DIR)/units.png \
	    openroad -exit -no_splash scripts/unit_picture.tcl > $(PICTURES_DIR)/units.log 2>&1
	grep -A12 '^unit ' $(PICTURES_DIR)/units.log
ifdef ECO
	QT_QPA_PLATFORM=offscreen DEF=$< PNG=$(PICTURES_DIR)/$(ECO).png ECO_PREFIX=$(ECO) \
	    openroad -exit -no_splash scripts/eco_picture.tcl > $(PICTURES_DIR)/$(ECO).log 2>&1
	grep 'ECO cells' $(PICTURES_DIR)/$(ECO).log
endif
ifdef SPARES
	QT_QPA_PLATFORM=offscreen DEF=$< PNG=$(PICTURES_DIR)/spares.png ECO_PREFIX=spare \
	    openroad -exit -no_splash scripts/eco_picture.tcl > $(PICTURES_DIR)/spares.log 2>&1
	grep 'ECO cells' $(PICTURES_DIR)/spares.log
endif
ifneq ($(filter rtl/hhd_memory_clock_gate.sv,$(ADDED_RTL)),)
	QT_QPA_PLATFORM=offscreen DEF=$< PNG=$(PICTURES_DIR)/gates.png \
	    openroad -exit -no_splash scripts/gates_picture.tcl > $(PICTURES_DIR)/gates.log 2>&1
	grep -E '^(gates_picture|FAIL)' $(PICTURES_DIR)/gates.log
endif

# Checks
lint: $(RTL) $(RTL_CELL_MODELS)
	$(LINT) $(RTL)

bench: $(BENCH_FILES) | $(LOGS)
	status=0; \
	for test in $(BENCH_TESTS); do \
	    $(SIM) $(BENCH_FILES) +test=$$test 2>&1 | tee $(LOGS)/bench_$$test.log || status=1; \
	done; \
	exit $$status

clean:
	rm -rf $(STAMPS) $(LOGS) $(SYNTH_DIR) $(PNR_DIR) $(VIEWS_DIR) $(BUILD_DIR)/kit $(if $(SOURCE_PATCHES),$(ECO_SOURCES))

include ci.mk
include checks.mk
