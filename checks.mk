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

# A configuration has memory clock gates when its RTL adds the gate's wrapper.
MEMORY_CLOCK_GATES := $(filter rtl/hhd_memory_clock_gate.sv,$(ADDED_RTL))

# Level count of the configuration, from its design description. The
# aggregate below reads it, so it is set before it.
CONFIG_LEVELS := $(patsubst HHD_LEVELS=%,%,$(filter HHD_LEVELS=%,$(RTL_DEFINES)))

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
	check-drop-in check-drop-in-fails check-gates-fails check-power-gates-fails check-gate-activity \
	check-gate-activity-fails check-gate-activity-valid-fails check-keystore-words check-keystore-words-fails

# An ECO's layout is proved against its resynthesized netlist, which
# equiv-synth proves against the patched RTL. The direct proof needs the
# synthesis stages as hints, and those of the resynthesis name nets that
# release 1.0's netlist also has but with other logic, so it finds no
# relation between the registers (run record r16).
EQUIV_LAYOUT := $(if $(ECO),equiv-layout-pair,equiv-layout)

checks: check-scan check-scan-fails check-scan-order-fails check-reset check-reset-fails \
	check-targets check-targets-fails check-views check-views-fails equiv-synth $(EQUIV_LAYOUT) check-levels-fails \
	check-clock-gate-edges check-clock-gate-edges-fails \
	$(if $(ECO),equiv-release-differs) $(if $(REFERENCE_CONFIG),check-drop-in check-drop-in-fails) \
	$(if $(ECO_BENCH_TESTS),check-bench-release-fails) $(if $(MEMORY_CLOCK_GATES),check-gates-fails check-power-gates-fails check-gate-activity \
	check-gate-activity-fails check-gate-activity-valid-fails macro-clock-report) \
	$(if $(filter 4,$(CONFIG_LEVELS)),check-keystore-words check-keystore-words-fails)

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

check-reset-rtl: $(RTL) $(RTL_CELL_MODELS)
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

# Register clock gates
# The sign-off's mutant check draws a register gate whose clock pin takes the
# inverted clock, and it survives, because the registers behind it hold their
# data for many cycles. A probe bound into every register gate fails on any
# gated edge that does not come with the clock high, in the workload run and
# the clear run, which write every register. It must fail on a copy of the
# gate with its clock pin inverted.
CLOCK_GATE_EDGES_DIR := $(CHECKS_DIR)/clock_gate_edges
clock_gate_rtl = $(filter %/hhd_clock_gate.sv,$(RTL))

.PHONY: check-clock-gate-edges check-clock-gate-edges-fails
check-clock-gate-edges: $(BENCH_FILES) scripts/clock_gate_edges.sv
	mkdir -p $(CLOCK_GATE_EDGES_DIR)
	for run in workload clear; do \
	    log=$(CLOCK_GATE_EDGES_DIR)/$$run.log; \
	    timeout 300 $(SIM) $(BENCH_FILES) scripts/clock_gate_edges.sv +test=$$run > $$log 2>&1 \
	        || { grep -m 5 -E '^(CLOCK GATE EDGES FAIL|MISMATCH|BENCH)' $$log; exit 1; }; \
	    grep -qx 'BENCH PASS' $$log; \
	    test "$$(grep -c '^CLOCK GATE EDGES .*every one on a rising clock' $$log)" -gt 0; \
	    echo "$$run: $$(grep -c '^CLOCK GATE EDGES .*every one on a rising clock' $$log) register clock gates, every edge on a rising clock"; \
	done

check-clock-gate-edges-fails: $(BENCH_FILES) scripts/clock_gate_edges.sv
	mkdir -p $(CLOCK_GATE_EDGES_DIR)/inverted
	sed 's/\.CLK(clk)/.CLK(~clk)/' $(clock_gate_rtl) > $(CLOCK_GATE_EDGES_DIR)/inverted/hhd_clock_gate.sv
	grep -q 'CLK(~clk)' $(CLOCK_GATE_EDGES_DIR)/inverted/hhd_clock_gate.sv
	if timeout 300 $(SIM) $(filter-out $(clock_gate_rtl),$(BENCH_FILES)) $(CLOCK_GATE_EDGES_DIR)/inverted/hhd_clock_gate.sv \
	        scripts/clock_gate_edges.sv +test=workload > $(CLOCK_GATE_EDGES_DIR)/inverted/workload.log 2>&1; then \
	    echo "clock gate probe passed gates on the inverted clock"; exit 1; \
	fi
	grep -m 3 -E '^CLOCK GATE EDGES FAIL' $(CLOCK_GATE_EDGES_DIR)/inverted/workload.log
	echo "clock gate probe failed on gates on the inverted clock, as it must"

# Released testbench at this level count
# The four-level derivative patches the testbench's clear run, which waits for
# 400 cycles left in an epoch that the export leaves at most about 360 of at
# four levels (revisions/levels4). This runs the clear run on the released
# testbench instead. It is a known miss at four levels, where it hangs until
# the watchdog, so no aggregate runs it.
BENCH_RELEASED_DIR := $(CHECKS_DIR)/bench_released

.PHONY: bench-released-clear
bench-released-clear: $(BENCH_FILES)
	mkdir -p $(BENCH_RELEASED_DIR)
	cp $(BENCH) $(BENCH_RELEASED_DIR)/lucuma_hhd_tb.sv
	$(if $(filter revisions/levels4,$(SOURCE_PATCHES)),patch -R -p2 --batch --no-backup-if-mismatch \
	    $(BENCH_RELEASED_DIR)/lucuma_hhd_tb.sv < revisions/levels4/tb.patch)
	timeout 300 $(SIM) $(filter-out $(BENCH),$(BENCH_FILES)) $(BENCH_RELEASED_DIR)/lucuma_hhd_tb.sv \
	    +test=clear +then=reset_values > $(BENCH_RELEASED_DIR)/clear.log 2>&1 \
	    || { grep -m 3 -E '^(MISMATCH|BENCH|.*watchdog)' $(BENCH_RELEASED_DIR)/clear.log; exit 1; }
	grep -x 'BENCH PASS' $(BENCH_RELEASED_DIR)/clear.log

# Memory clock gates
# The read gates of every counter macro take the other bank's read enable, so
# each read finds its macro's clock stopped and the testbench must fail.
ifdef MEMORY_CLOCK_GATES
GATES_BAD_DIR := $(CHECKS_DIR)/gates_bad
SWAPPED_GATE_RTL := $(GATES_BAD_DIR)/hhd_counter_ram.sv $(GATES_BAD_DIR)/hhd_row.sv

check-gates-fails: $(BENCH_FILES)
	tclsh tests/cases/swap_read_gate_enable.tcl $(ECO_SOURCES) $(GATES_BAD_DIR)
	if timeout 300 $(SIM) $(filter-out %/hhd_counter_ram.sv %/hhd_row.sv,$(BENCH_FILES)) $(SWAPPED_GATE_RTL) \
	        +test=workload > $(GATES_BAD_DIR)/bench.log 2>&1; then \
	    echo "testbench passed read gates enabled by the other bank"; exit 1; \
	fi
	grep -m 3 -E '^MISMATCH ' $(GATES_BAD_DIR)/bench.log
	grep -E '^BENCH FAIL' $(GATES_BAD_DIR)/bench.log
	echo "testbench failed on read gates enabled by the other bank, as it must"

# The counter gates of the routed layout take the row's valid flags of the
# read and write stages instead of their bank's enables. The testbench cannot
# see that, because a macro ignores an edge while its enable is low, so the
# sign-off's power check runs on the faulted DEF and its figure must exceed
# the configuration's power goal.
POWER_FAULT_DIR := $(CHECKS_DIR)/power_fault

# Gates of the memories: two a counter macro and one a key-store macro
MEMORY_GATE_COUNT ?= 38
COUNTER_GATE_COUNT = $(shell echo $$(( $(MEMORY_GATE_COUNT) - 2 )))

check-power-gates-fails: $(PNR_DIR)/6_final.def tests/cases/gate_on_valid.py
	mkdir -p $(POWER_FAULT_DIR)
	$(PYTHON) tests/cases/gate_on_valid.py $< $(POWER_FAULT_DIR)/6_final.def $(COUNTER_GATE_COUNT)
	signoff run $(SIGNOFF_CONFIG) --only power -D def=$(POWER_FAULT_DIR)/6_final.def \
	    --out $(POWER_FAULT_DIR)/signoff -j $(THREADS) > $(POWER_FAULT_DIR)/signoff.log 2>&1 \
	    || { tail -5 $(POWER_FAULT_DIR)/signoff.log; exit 1; }
	python3 -c 'import json, sys, tomllib; \
	    power = json.load(open(sys.argv[1]))["figures"]["power_mw"]; \
	    limits = tomllib.load(open(sys.argv[2], "rb")); \
	    bound = [goal["max"] for goal in limits["goal"] if goal["figure"] == "power_mw"][0]; \
	    print(f"faulted gates: power_mw {power:.1f} against the goal of at most {bound}"); \
	    sys.exit(0 if power > bound else 1)' $(POWER_FAULT_DIR)/signoff/report.json signoff/$(CONFIG).limits.toml
	echo "power check failed the goal on gates enabled by any valid digest, as it must"

# Every edge of every memory clock must fall in a cycle whose enable is high,
# both the gate's enable and the enable pin of the macro that the edge
# reaches. The testbench cannot see an extra edge, because a macro ignores it
# while its enable is low, so a probe bound into each gate and each macro
# clock pin counts them in the workload run. The same run with every gate's
# test enable held high must fail, and so must one with the counter gates on
# the rows' valid flags, which only the macro pins show.
GATE_ACTIVITY_DIR := $(CHECKS_DIR)/gate_activity
gate_activity_run = timeout 300 $(SIM) $(1) scripts/gate_activity.sv +test=workload > $(2) 2>&1

check-gate-activity: $(BENCH_FILES) scripts/gate_activity.sv
	mkdir -p $(GATE_ACTIVITY_DIR)
	$(call gate_activity_run,$(BENCH_FILES),$(GATE_ACTIVITY_DIR)/workload.log) \
	    || { grep -m 5 -E '^(GATE ACTIVITY FAIL|MACRO ACTIVITY FAIL|MISMATCH|BENCH)' $(GATE_ACTIVITY_DIR)/workload.log; exit 1; }
	grep -qx 'BENCH PASS' $(GATE_ACTIVITY_DIR)/workload.log
	test "$$(grep -c '^GATE ACTIVITY .*every one enabled' $(GATE_ACTIVITY_DIR)/workload.log)" -eq $(MEMORY_GATE_COUNT)
	test "$$(grep -c '^MACRO ACTIVITY .*every one with the macro.s enable high' $(GATE_ACTIVITY_DIR)/workload.log)" \
	    -eq $(MEMORY_GATE_COUNT)
	echo "$(MEMORY_GATE_COUNT) memory clock gates and macro clock pins, every edge enabled"

check-gate-activity-fails: $(BENCH_FILES) scripts/gate_activity.sv
	mkdir -p $(GATE_ACTIVITY_DIR)/open
	sed 's/\.SE(test_enable)/.SE(1'"'"'b1)/' $(filter %/hhd_memory_clock_gate.sv,$(BENCH_FILES)) \
	    > $(GATE_ACTIVITY_DIR)/open/hhd_memory_clock_gate.sv
	grep -q "SE(1'b1)" $(GATE_ACTIVITY_DIR)/open/hhd_memory_clock_gate.sv
	if $(call gate_activity_run,$(filter-out %/hhd_memory_clock_gate.sv,$(BENCH_FILES)) \
	        $(GATE_ACTIVITY_DIR)/open/hhd_memory_clock_gate.sv,$(GATE_ACTIVITY_DIR)/open/workload.log); then \
	    echo "gate activity passed gates held open"; exit 1; \
	fi
	grep -m 3 -E '^GATE ACTIVITY FAIL' $(GATE_ACTIVITY_DIR)/open/workload.log
	echo "gate activity failed on gates held open, as it must"

# Every counter macro pin must fail, and no gate, because each gate still
# opens only with its own enable.
GATE_VALID_DIR := $(GATE_ACTIVITY_DIR)/valid

check-gate-activity-valid-fails: $(BENCH_FILES) scripts/gate_activity.sv tests/cases/gate_on_valid_rtl.tcl
	tclsh tests/cases/gate_on_valid_rtl.tcl $(ECO_SOURCES) $(GATE_VALID_DIR)
	if $(call gate_activity_run,$(filter-out %/hhd_counter_ram.sv %/hhd_row.sv,$(BENCH_FILES)) \
	        $(GATE_VALID_DIR)/hhd_counter_ram.sv $(GATE_VALID_DIR)/hhd_row.sv,$(GATE_VALID_DIR)/workload.log); then \
	    echo "gate activity passed counter gates enabled by the rows' valid flags"; exit 1; \
	fi
	grep -E '^BENCH (PASS|FAIL)' $(GATE_VALID_DIR)/workload.log
	if grep -m 3 -E '^GATE ACTIVITY FAIL' $(GATE_VALID_DIR)/workload.log; then \
	    echo "the gates' own probe failed, so the macro pins were not the ones judged"; exit 1; \
	fi
	if grep -m 3 -E '^MACRO ACTIVITY .*u_row[0-9]\.g_lane.*every one' $(GATE_VALID_DIR)/workload.log; then \
	    echo "a counter macro pin passed with its gate on the valid flag"; exit 1; \
	fi
	grep -m 3 -E '^MACRO ACTIVITY FAIL' $(GATE_VALID_DIR)/workload.log
	echo "$$(grep -c '^MACRO ACTIVITY FAIL' $(GATE_VALID_DIR)/workload.log) macro clock pins failed on gates enabled by the valid flags, as they must"
else
check-gates-fails check-power-gates-fails check-gate-activity check-gate-activity-fails check-gate-activity-valid-fails:
	@echo "FAIL  $@: configuration $(CONFIG) has no memory clock gates"; exit 1
endif

# Key-store words
# The key-store address keeps a 3-bit level field, so with fewer than eight
# levels some words are never read or written (address bit 6 set at four
# levels). A probe bound into both key-store macros must see no access to
# them in any bench run, and must fail on a copy of the key store that drains
# its queues into them. The probe itself fails at eight levels, where there
# is nothing to judge. The testbench's own verdict is shown but judged by the
# sign-off's bench, so a run that stops early still counts here for the
# accesses it made.
KEYSTORE_WORDS_DIR := $(CHECKS_DIR)/keystore_words
KEYSTORE_WORDS_BAD := $(KEYSTORE_WORDS_DIR)/bad/hhd_keystore.sv

# Every run of the design description, each with its own log
define keystore_bench_runs
import json, sys
for plusargs in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    print(plusargs.split()[0].removeprefix("+test=") + "\t" + plusargs)
endef
export keystore_bench_runs

check-keystore-words: $(BENCH_FILES) scripts/keystore_words.sv
	mkdir -p $(KEYSTORE_WORDS_DIR)
	status=0; \
	while IFS=$$'\t' read -r name plusargs; do \
	    log=$(KEYSTORE_WORDS_DIR)/$$name.log; \
	    timeout 300 $(SIM) $(BENCH_FILES) scripts/keystore_words.sv $$plusargs > $$log 2>&1 || true; \
	    words=$$(grep -c '^KEYSTORE WORDS .*every level field below' $$log || true); \
	    echo "$$name: $$words of 2 key-store macros clean ($$(grep -E '^BENCH (PASS|FAIL)' $$log || echo 'no bench verdict'))"; \
	    if grep -m 3 -E '^KEYSTORE WORDS FAIL' $$log; then status=1; fi; \
	    test "$$words" -eq 2 || status=1; \
	done < <(python3 -c "$$keystore_bench_runs" $(DESIGN_JSON)); \
	test $$status -eq 0

check-keystore-words-fails: $(BENCH_FILES) scripts/keystore_words.sv tests/cases/keystore_word_bit6.tcl
	tclsh tests/cases/keystore_word_bit6.tcl $(filter %/hhd_keystore.sv,$(RTL)) $(KEYSTORE_WORDS_BAD)
	if timeout 300 $(SIM) $(filter-out %/hhd_keystore.sv,$(BENCH_FILES)) $(KEYSTORE_WORDS_BAD) scripts/keystore_words.sv \
	        +test=workload > $(KEYSTORE_WORDS_DIR)/bad/workload.log 2>&1; then \
	    echo "key-store word probe passed drain writes with address bit 6 set"; exit 1; \
	fi
	grep -m 3 -E '^KEYSTORE WORDS FAIL: .* writes word 0x[4-7c-f][0-9a-f] ' $(KEYSTORE_WORDS_DIR)/bad/workload.log
	echo "key-store word probe failed on drain writes with address bit 6 set, as it must"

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

# Macro clock pins
# Each macro clock pin's arrival against its capture flops, the read loop's
# and the macro inputs' worst paths, and the insertion delay, at SS and FF
MACRO_CLOCK_DIR := $(CHECKS_DIR)/macro_clock

.PHONY: macro-clock-report
macro-clock-report: $(PNR_DIR)/6_final.odb scripts/macro_clock_report.tcl
	mkdir -p $(MACRO_CLOCK_DIR)
	for corner in slow fast; do \
	    CORNER=$$corner MACRO_CLOCK_REPORT=$(MACRO_CLOCK_DIR)/$$corner.txt IN_DB=$< \
	        SPEF=$(PNR_DIR)/6_final_$$corner.spef $(PNR) scripts/macro_clock_report.tcl \
	        > $(MACRO_CLOCK_DIR)/$$corner.log 2>&1 || { tail -3 $(MACRO_CLOCK_DIR)/$$corner.log; exit 1; }; \
	    grep -E '^(FAIL|macro_clock_report)' $(MACRO_CLOCK_DIR)/$$corner.log; \
	done

# Worst setup path of each class of launch and capture unit at SS, on the
# router's extraction, for the run records
SETUP_CLASS_DIR := $(CHECKS_DIR)/setup_classes

.PHONY: setup-classes
setup-classes: $(PNR_DIR)/6_final.odb scripts/setup_classes.tcl
	mkdir -p $(SETUP_CLASS_DIR)
	SETUP_CLASS_REPORT=$(SETUP_CLASS_DIR)/slow.txt IN_DB=$< SPEF=$(PNR_DIR)/6_final_slow.spef \
	    $(PNR) scripts/setup_classes.tcl > $(SETUP_CLASS_DIR)/slow.log 2>&1 || { tail -3 $(SETUP_CLASS_DIR)/slow.log; exit 1; }
	grep -E '^(FAIL|setup_classes)' $(SETUP_CLASS_DIR)/slow.log
	head -6 $(SETUP_CLASS_DIR)/slow.txt

# Power over the traffic alone
# The workload run is about half register set-up and drain, so the traffic
# configuration of a release (signoff/CONFIG_traffic.toml) narrows the power
# check to the window from the first to the last digest of that run. The probe
# is bound into the block and watches its digest port. It runs the workload
# with the plusargs that the release's own configuration gives its power
# check, so the times are those of the sign-off's run. The sign-off also
# appends the design description's +period_ns=0.735 after them, which the
# testbench ignores because it reads the first +period_ns, so it is left out.
TRAFFIC_DIR := $(CHECKS_DIR)/traffic
TRAFFIC_WINDOW := $(TRAFFIC_DIR)/window.txt
TRAFFIC_CONFIG := signoff/$(CONFIG)_traffic.toml

.PHONY: traffic-window traffic-window-fails power-traffic

workload_plusargs = python3 -c 'import sys, tomllib; \
	run = tomllib.load(open(sys.argv[1], "rb"))["power"]["workload"]; \
	print(" ".join("+" + word.lstrip("+") for word in run.split()))' $(SIGNOFF_CONFIG)

traffic-window: $(BENCH_FILES) scripts/traffic_window.sv
	mkdir -p $(TRAFFIC_DIR)
	rm -f $(TRAFFIC_WINDOW)
	plusargs="$$($(workload_plusargs))"; \
	echo "workload run: $$plusargs"; \
	timeout 300 $(SIM) $(BENCH_FILES) scripts/traffic_window.sv $$plusargs > $(TRAFFIC_DIR)/workload.log 2>&1 \
	    || { grep -E '^(TRAFFIC WINDOW|MISMATCH|BENCH)' $(TRAFFIC_DIR)/workload.log; exit 1; }
	grep -qx 'BENCH PASS' $(TRAFFIC_DIR)/workload.log
	grep -E '^TRAFFIC WINDOW ' $(TRAFFIC_DIR)/workload.log | tee $(TRAFFIC_WINDOW)

# $(call bad_traffic,NAME,PLUSARGS): the run must end in an error and give
# no window.
bad_traffic = log=$(TRAFFIC_DIR)/bad/$(1).log; \
	if timeout 300 $(SIM) $(BENCH_FILES) scripts/traffic_window.sv $(2) > $$log 2>&1; then \
	    echo "traffic window passed the run $(1)"; exit 1; \
	fi; \
	if grep -E '^TRAFFIC WINDOW (from_ns|to_ns|digests)' $$log; then \
	    echo "traffic window gave a window for the run $(1)"; exit 1; \
	fi; \
	grep -E '^TRAFFIC WINDOW FAIL' $$log

# The cfg_reset run has idle cycles among its digests, and a watchdog of 1 us
# stops the workload run before its first digest.
traffic-window-fails: $(BENCH_FILES) scripts/traffic_window.sv
	mkdir -p $(TRAFFIC_DIR)/bad
	$(call bad_traffic,idle_cycles,+test=cfg_reset)
	plusargs="$$($(workload_plusargs))"; \
	$(call bad_traffic,no_traffic,$$plusargs +watchdog_us=1)
	echo "traffic window failed on a run with idle cycles and on a run without traffic, as it must"

# Energy per digest is the window's energy over the digests that the probe
# counted in it. The configuration's window must be the probe's.
define traffic_power_report
import json, sys, tomllib
window_file, config_file = sys.argv[1:3]
window = {}
for line in open(window_file):
    words = line.split()
    window[words[2]] = float(words[3])
power = tomllib.load(open(config_file, "rb"))["power"]
for key in ("from_ns", "to_ns"):
    if abs(power.get(key, -1.0) - window[key]) > 0.0005:
        sys.exit(f"FAIL  {config_file}: {key} {power.get(key)} differs from the workload run's {window[key]:.3f}")
if len(sys.argv) < 4:
    sys.exit(0)
figures = json.load(open(sys.argv[3]))["figures"]
names = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
         "leakage_power_mw", "internal_power_mw", "switching_power_mw", "pad_power_mw",
         "workload_ns", "workload_energy_nj"]
for name in names:
    print(f"{name:24s} {figures.get(name, 'not reported')}")
digests = int(window["digests"])
print(f"{'window_ns':24s} {window['from_ns']:.3f} to {window['to_ns']:.3f}")
print(f"{'window_digests':24s} {digests}")
print(f"{'energy_per_digest_pj':24s} {figures['workload_energy_nj'] * 1000.0 / digests:.2f}")
endef
export traffic_power_report

power-traffic: traffic-window
	python3 -c "$$traffic_power_report" $(TRAFFIC_WINDOW) $(TRAFFIC_CONFIG)
	signoff run $(TRAFFIC_CONFIG) --only power --out $(SIGNOFF_OUT)/traffic -j $(THREADS)
	python3 -c "$$traffic_power_report" $(TRAFFIC_WINDOW) $(TRAFFIC_CONFIG) $(SIGNOFF_OUT)/traffic/report.json
