# The project's own checks beside sign-off, included by the Makefile

include tools/checks.mk

CHECKS_DIR := $(BUILD_DIR)/checks

# The routed layout. It is named outright, because a wildcard is read when
# make starts, before a clean build has routed anything.
LAYOUT_DEF ?= $(PNR_DIR)/6_final.def
LAYOUT_NETLIST := $(CHECKS_DIR)/layout/$(TOP).v

# Cell models
# Read when the recipe runs, after the kit is in place
CELL_LIBS = $(foreach vt,LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
	$(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib))))
CELL_MODELS := $(CHECKS_DIR)/models/cells.v

CLOCK_GATE_MODELS := $(CHECKS_DIR)/models/clock_gates.sv

$(CELL_MODELS): $(KIT_READY)
	mkdir -p $(@D)
	$(CELL_MODELS_FROM_LIBERTY) $(addprefix --lib ,$(CELL_LIBS)) -o $@ > $(@D)/models.log 2>&1

$(CLOCK_GATE_MODELS): $(KIT_READY) scripts/clock_gate_models.tcl
	mkdir -p $(@D)
	tclsh scripts/clock_gate_models.tcl $@ $(CELL_LIBS)

# A netlist takes every clock gate of the kit, the RTL only the one in tb/cells.
NETLIST_MODELS = $(CELL_MODELS) $(CLOCK_GATE_MODELS) $(sort $(wildcard tb/macros/*.sv))

.PHONY: checks check-scan check-scan-fails check-scan-order-fails check-views check-views-fails check-reset check-reset-rtl check-reset-netlist \
	check-reset-fails check-targets check-targets-fails equiv-synth equiv-layout equiv-layout-pair check-levels-fails \
	check-drop-in check-drop-in-fails

# An ECO's layout is proved against its resynthesized netlist, which
# equiv-synth proves against the patched RTL. The direct proof needs the
# synthesis stages as hints, and those of the resynthesis name nets that
# release 1.0's netlist also has but with other logic, so it finds no
# relation between the registers (run record r16).
EQUIV_LAYOUT := $(if $(ECO),equiv-layout-pair,equiv-layout)

checks: check-scan check-scan-fails check-scan-order-fails check-reset check-reset-fails \
	check-targets check-targets-fails check-views check-views-fails equiv-synth $(EQUIV_LAYOUT) check-levels-fails \
	$(if $(ECO),equiv-release-differs) $(if $(REFERENCE_CONFIG),check-drop-in check-drop-in-fails) \
	$(if $(ECO_BENCH_TESTS),check-bench-release-fails)

# Netlist of the layout
$(LAYOUT_NETLIST): $(LAYOUT_DEF) scripts/write_netlist.tcl
	mkdir -p $(@D)
	DEF=$< NETLIST_OUT=$@ $(PNR) scripts/write_netlist.tcl > $(@D)/write_netlist.log 2>&1

# Scan shift
# $(call scan_shift,NETLIST,FOLDER): traces the chains in the netlist, then
# shifts a random pattern through each of them.
scan_shift = mkdir -p $(2); \
	traced=0; shifted=0; \
	NETLIST=$(1) PLUSARGS_OUT=$(2)/chains.f $(PNR) scripts/scan_chains.tcl > $(2)/trace.log 2>&1 || traced=1; \
	grep -E '^(PASS|FAIL)' $(2)/trace.log || true; \
	timeout 300 $(CHECK_SIM) scan_shift_tb $(NETLIST_SIM_OPTIONS) $(NETLIST_MODELS) $(1) \
	    tb/scan_shift_tb.sv -f $(2)/chains.f > $(2)/shift.log 2>&1 || shifted=1; \
	grep -E '^(PASS|FAIL)|SCAN SHIFT' $(2)/shift.log || true; \
	test $$traced -eq 0 -a $$shifted -eq 0

check-scan: $(LAYOUT_NETLIST) $(CELL_MODELS) $(CLOCK_GATE_MODELS)
	$(call scan_shift,$(LAYOUT_NETLIST),$(CHECKS_DIR)/scan)

# The middle flop of chain 3 takes SI from its own D net.
check-scan-fails: $(LAYOUT_NETLIST) $(CELL_MODELS) $(CLOCK_GATE_MODELS)
	mkdir -p $(CHECKS_DIR)/scan_broken
	NETLIST=$(LAYOUT_NETLIST) NETLIST_OUT=$(CHECKS_DIR)/scan_broken/$(TOP).v \
	    $(PNR) tests/cases/break_scan_chain.tcl > $(CHECKS_DIR)/scan_broken/break.log 2>&1
	if ( $(call scan_shift,$(CHECKS_DIR)/scan_broken/$(TOP).v,$(CHECKS_DIR)/scan_broken) ); then \
	    echo "scan shift passed a netlist with a broken chain"; exit 1; \
	fi
	echo "scan shift failed on the broken chain, as it must"

# The scan order list must refuse a layout with an open chain and a flop on
# the other clock.
check-scan-order-fails: $(PNR_DIR)/6_final.odb
	mkdir -p $(CHECKS_DIR)/scan_order_broken
	IN_DB=$< OUT_DB=$(CHECKS_DIR)/scan_order_broken/6_final.odb \
	    $(PNR) tests/cases/break_scan_order.tcl > $(CHECKS_DIR)/scan_order_broken/break.log 2>&1
	if IN_DB=$(CHECKS_DIR)/scan_order_broken/6_final.odb SCAN_ORDER_OUT=$(CHECKS_DIR)/scan_order_broken/order.txt \
	        $(PNR) scripts/scan_order.tcl > $(CHECKS_DIR)/scan_order_broken/order.log 2>&1; then \
	    echo "scan order passed a layout with a broken chain"; exit 1; \
	fi
	grep -E '^FAIL  chain +(3|7) ' $(CHECKS_DIR)/scan_order_broken/order.log
	echo "scan order failed on the open chain and the mixed clock, as it must"

# Four-state reset
# $(call reset_x,FILES,FOLDER,OPTIONS): both orders of leaving the power-up reset
reset_x = mkdir -p $(2); \
	status=0; \
	for order in core_first cfg_first; do \
	    timeout 300 $(CHECK_SIM) reset_x_tb $(3) $(1) tb/reset_x_tb.sv +$$order \
	        > $(2)/$$order.log 2>&1 || status=1; \
	    echo "$$order: $$(grep -E 'RESET X (PASS|FAIL)' $(2)/$$order.log || echo 'no verdict')"; \
	done; \
	test $$status -eq 0

check-reset: check-reset-rtl check-reset-netlist

check-reset-rtl: $(RTL)
	$(call reset_x,$(RTL) $(MODELS),$(CHECKS_DIR)/reset/rtl)

check-reset-netlist: $(NETLIST) $(CELL_MODELS) $(CLOCK_GATE_MODELS)
	$(call reset_x,$(NETLIST_MODELS) $(NETLIST),$(CHECKS_DIR)/reset/netlist,$(NETLIST_SIM_OPTIONS))

# export_valid loses its reset in a copy of the export unit.
check-reset-fails: $(RTL)
	tclsh tests/cases/drop_export_valid_reset.tcl $(filter %/hhd_export.sv,$(RTL)) $(CHECKS_DIR)/reset_bad/hhd_export.sv
	if ( $(call reset_x,$(filter-out %/hhd_export.sv,$(RTL)) $(CHECKS_DIR)/reset_bad/hhd_export.sv \
	        $(MODELS),$(CHECKS_DIR)/reset_bad) ); then \
	    echo "reset check passed an export_valid without reset"; exit 1; \
	fi
	echo "reset check failed on export_valid without reset, as it must"

# Targets
check-targets: $(LAYOUT_DEF)
	CHECK_DEF=$< $(PNR) scripts/check_targets.tcl 2>&1 | grep -E '^(Layout|PASS|FAIL|check_targets)'

check-targets-fails: $(LAYOUT_DEF)
	tclsh tests/cases/slvt_heavy_def.tcl $< $(CHECKS_DIR)/targets/slvt_heavy.def
	if CHECK_DEF=$(CHECKS_DIR)/targets/slvt_heavy.def $(PNR) scripts/check_targets.tcl \
	        > $(CHECKS_DIR)/targets/slvt_heavy.log 2>&1; then \
	    echo "target check passed a layout that is half SLVT"; exit 1; \
	fi
	grep -E '^FAIL' $(CHECKS_DIR)/targets/slvt_heavy.log
	echo "target check failed on a layout that is half SLVT, as it must"

# Equivalence with the RTL
equiv_environment = TOP=$(TOP) RTL_DEFINES="$(RTL_DEFINES)" RTL_FILES="$(RTL)" $(SYNTH_SETTINGS)

equiv-synth: $(NETLIST)
	$(equiv_environment) $(EQUIV_CHECK) $(CHECKS_DIR)/equiv/synthesized $(NETLIST)

# Scan is stitched in the layout, so scan_en is held at 0 and scan_out is
# left out.
equiv-layout: $(LAYOUT_NETLIST) $(NETLIST)
	$(equiv_environment) $(EQUIV_CHECK) --scan $(CHECKS_DIR)/equiv/layout $(LAYOUT_NETLIST)

# The layout's netlist against the synthesized one, register by register.
# With equiv-synth this also ties it to the RTL, in a few seconds, for when
# the direct proof runs out of time.
equiv-layout-pair: equiv-synth $(LAYOUT_NETLIST)
	$(equiv_environment) $(EQUIV_CHECK) --golden $(NETLIST) $(CHECKS_DIR)/equiv/layout_pair $(LAYOUT_NETLIST)

# Hand-off views against the layout
VIEW_CHECK_DIR := $(CHECKS_DIR)/views

# $(call port_timing,CORNER,TABLE[,MODEL]): port slacks of the routed block at
# CORNER, or of the Liberty model MODEL timed in a parent
port_timing = CORNER=$(1) PORT_TABLE=$(2) IN_DB=$(PNR_DIR)/6_final.odb SPEF=$(PNR_DIR)/6_final_$(1).spef \
	$(if $(3),TIMING_MODEL=$(3)) $(PNR) scripts/port_timing.tcl > $(basename $(2)).log 2>&1 \
	|| { tail -3 $(basename $(2)).log; exit 1; }

check-views: $(VIEWS_DIR)/$(TOP).lef $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(TOP)_%.lib) $(PNR_DIR)/6_final.def
	mkdir -p $(VIEW_CHECK_DIR)
	$(PYTHON) scripts/check_lef_pins.py $(VIEWS_DIR)/$(TOP).lef $(PNR_DIR)/6_final.def
	for corner in slow fast; do \
	    $(call port_timing,$$corner,$(VIEW_CHECK_DIR)/flat_$$corner.txt); \
	    $(call port_timing,$$corner,$(VIEW_CHECK_DIR)/model_$$corner.txt,$(VIEWS_DIR)/$(TOP)_$$corner.lib); \
	done
	$(PYTHON) scripts/compare_port_timing.py $(VIEW_CHECK_DIR)/flat_slow.txt $(VIEW_CHECK_DIR)/model_slow.txt \
	    $(VIEW_CHECK_DIR)/flat_fast.txt $(VIEW_CHECK_DIR)/model_fast.txt

# One pin moved a track, the same pin on M6, and one export arc 30 ps late
check-views-fails: check-views
	mkdir -p $(VIEW_CHECK_DIR)/bad
	for mode in moved layer; do \
	    $(PYTHON) tests/cases/move_lef_pin.py $$mode $(VIEWS_DIR)/$(TOP).lef $(VIEW_CHECK_DIR)/bad/$$mode.lef; \
	    if $(PYTHON) scripts/check_lef_pins.py $(VIEW_CHECK_DIR)/bad/$$mode.lef $(PNR_DIR)/6_final.def \
	            > $(VIEW_CHECK_DIR)/bad/$$mode.log; then \
	        echo "LEF check passed a LEF with one pin $$mode"; exit 1; \
	    fi; \
	    grep -E '^FAIL  pin ' $(VIEW_CHECK_DIR)/bad/$$mode.log; \
	done
	$(PYTHON) tests/cases/shift_liberty_arc.py $(VIEWS_DIR)/$(TOP)_slow.lib $(VIEW_CHECK_DIR)/bad/shifted_slow.lib
	$(call port_timing,slow,$(VIEW_CHECK_DIR)/bad/model_slow.txt,$(VIEW_CHECK_DIR)/bad/shifted_slow.lib)
	if $(PYTHON) scripts/compare_port_timing.py $(VIEW_CHECK_DIR)/flat_slow.txt $(VIEW_CHECK_DIR)/bad/model_slow.txt \
	        $(VIEW_CHECK_DIR)/flat_fast.txt $(VIEW_CHECK_DIR)/model_fast.txt > $(VIEW_CHECK_DIR)/bad/shifted.log; then \
	    echo "port timing passed a model with a shifted arc"; exit 1; \
	fi
	grep -E '^FAIL  \w+\[[0-9]+\] (setup|hold)' $(VIEW_CHECK_DIR)/bad/shifted.log
	echo "view checks failed on the moved pin, the pin on M6 and the shifted arc, as they must"

# Drop-in against the reference release
# The grade's LEF must match the reference release's LEF in size, pin names,
# every signal pin's shapes and the supply ports. The reference LEF comes from
# that release's own build.
ifdef REFERENCE_CONFIG
DROP_IN_DIR := $(CHECKS_DIR)/drop_in
# The pin that tests/cases/move_lef_pin.py changes
MOVED_PIN := digest_key[17]

check-drop-in: $(VIEWS_DIR)/$(TOP).lef $(DROP_IN_LEF)
	$(PYTHON) scripts/check_drop_in.py $(VIEWS_DIR)/$(TOP).lef $(DROP_IN_LEF)

# One pin moved a track, and the same pin on M6
check-drop-in-fails: check-drop-in
	mkdir -p $(DROP_IN_DIR)
	for case in moved:rectangle layer:layers; do \
	    mode=$${case%%:*}; \
	    $(PYTHON) tests/cases/move_lef_pin.py $$mode $(VIEWS_DIR)/$(TOP).lef $(DROP_IN_DIR)/$$mode.lef; \
	    if $(PYTHON) scripts/check_drop_in.py $(DROP_IN_DIR)/$$mode.lef $(DROP_IN_LEF) \
	            > $(DROP_IN_DIR)/$$mode.log; then \
	        echo "drop-in check passed a LEF with one pin $$mode"; exit 1; \
	    fi; \
	    grep -F "FAIL  pin $(MOVED_PIN): $${case#*:} " $(DROP_IN_DIR)/$$mode.log; \
	done
	echo "drop-in check failed on the moved pin and the pin on M6, as it must"
else
check-drop-in check-drop-in-fails:
	@echo "FAIL  $@: configuration $(CONFIG) has no drop-in reference"; exit 1
endif

# Level count
# The top's default is fixed at a count other than this configuration's: six
# for the derivative, eight for release 1.0. The testbench must stop at its
# PARAMS read after reset, naming both counts.
CONFIG_LEVELS := $(patsubst HHD_LEVELS=%,%,$(filter HHD_LEVELS=%,$(RTL_DEFINES)))
WRONG_LEVELS := $(if $(filter-out 6,$(CONFIG_LEVELS)),6,8)

check-levels-fails: $(BENCH_FILES)
	tclsh tests/cases/fix_top_levels.tcl $(filter %/lucuma_hhd.sv,$(RTL)) $(CHECKS_DIR)/levels_bad/lucuma_hhd.sv $(WRONG_LEVELS)
	if timeout 300 $(SIM) $(filter-out %/lucuma_hhd.sv,$(BENCH_FILES)) $(CHECKS_DIR)/levels_bad/lucuma_hhd.sv \
	        +test=workload > $(CHECKS_DIR)/levels_bad/bench.log 2>&1; then \
	    echo "testbench passed a top fixed at $(WRONG_LEVELS) levels"; exit 1; \
	fi
	grep -E '^MISMATCH .*level count: PARAMS gives $(WRONG_LEVELS) levels, the model has [0-9]+$$' $(CHECKS_DIR)/levels_bad/bench.log
	grep -E '^BENCH FAIL' $(CHECKS_DIR)/levels_bad/bench.log
	echo "testbench failed on a top fixed at $(WRONG_LEVELS) levels, as it must"

# The released layout against the patched RTL
# An ECO's proof means something only if the release it starts from is not
# already equal to the patched RTL. The released layout is compared with the
# ECO's layout, which the proofs above tie to the patched RTL. Both have
# release 1.0's register names, so every register pairs, and the comparison
# must end in a counterexample: a crash, a time-out or an undecided point
# fails this check too.
ifdef ECO
RELEASE_NETLIST := $(CHECKS_DIR)/release/$(TOP).v

$(RELEASE_NETLIST): $(BASE_PNR_DIR)/6_final.def scripts/write_netlist.tcl
	mkdir -p $(@D)
	DEF=$< NETLIST_OUT=$@ $(PNR) scripts/write_netlist.tcl > $(@D)/write_netlist.log 2>&1

.PHONY: equiv-release-differs
equiv-release-differs: $(RELEASE_NETLIST) $(LAYOUT_NETLIST)
	$(equiv_environment) $(EQUIV_CHECK) --differs --golden $(LAYOUT_NETLIST) $(CHECKS_DIR)/equiv/release $(RELEASE_NETLIST)

# The ECO's own bench runs (ECO_BENCH_TESTS) must fail on the released
# layout's netlist, with the patched testbench and model, in gate-level
# simulation. Each run must end in a mismatch, not in a crash or a time-out.
ifdef ECO_BENCH_TESTS
BENCH_RELEASE_DIR := $(CHECKS_DIR)/bench_release

.PHONY: check-bench-release-fails
check-bench-release-fails: $(RELEASE_NETLIST) $(CELL_MODELS) $(CLOCK_GATE_MODELS) $(RTL) $(MODEL) $(BENCH)
	mkdir -p $(BENCH_RELEASE_DIR)
	for test in $(ECO_BENCH_TESTS); do \
	    if timeout 1200 $(CHECK_SIM) $(BENCH_TOP) $(NETLIST_SIM_OPTIONS) $(NETLIST_MODELS) $(RELEASE_NETLIST) \
	            $(filter %/hhd_pkg.sv,$(RTL)) $(MODEL) $(BENCH) +test=$$test > $(BENCH_RELEASE_DIR)/$$test.log 2>&1; then \
	        echo "bench run $$test passed on the released netlist"; exit 1; \
	    fi; \
	    grep -m 5 -E '^MISMATCH' $(BENCH_RELEASE_DIR)/$$test.log; \
	    grep -E '^BENCH FAIL' $(BENCH_RELEASE_DIR)/$$test.log; \
	done
	echo "bench runs $(ECO_BENCH_TESTS) failed on the released netlist, as they must"
endif
endif
