# Checks run on every landing, included by the Makefile

SIGNOFF_CONFIG := signoff/$(CONFIG).toml
SIGNOFF_OUT := $(BUILD_DIR)/signoff
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
LAYOUT_CHECKS ?= constrained,exceptions,sdc,macros,grid,routing,slack
CI_LOG := $(LOGS)/ci_summary.txt

.PHONY: function layout-checks check-floorplan check-floorplan-fails early ci

# Testbench, coverage, mutants, lock and design description, judged by the
# sign-off command
function: | $(LOGS)
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function -j $(THREADS)

# Floorplan and scan targets on the placed design
check-floorplan: $(PNR_DIR)/4_place.def
	openroad -exit -no_splash scripts/check_floorplan.tcl

# The same check must fail on a placed DEF with two digest pins swapped, and
# on one whose die differs from the frozen outline.
check-floorplan-fails: $(PNR_DIR)/4_place.def
	python3 tests/cases/swap_digest_pins.py $(PNR_DIR)/4_place.def $(PNR_DIR)/bad_pins.def
	if CHECK_DEF=$(PNR_DIR)/bad_pins.def openroad -exit -no_splash scripts/check_floorplan.tcl; then \
	    echo "check_floorplan passed a DEF with swapped digest pins"; exit 1; \
	fi
	python3 tests/cases/grow_die.py $(PNR_DIR)/4_place.def $(PNR_DIR)/bad_die.def
	if CHECK_DEF=$(PNR_DIR)/bad_die.def openroad -exit -no_splash scripts/check_floorplan.tcl; then \
	    echo "check_floorplan passed a DEF with a wider die"; exit 1; \
	fi

# Constraints and taps before routing
early: $(PNR_DIR)/4_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/4_place.def --out $(SIGNOFF_OUT)/early -j $(THREADS)

# The routed layout: unconstrained endpoints, constraints that match nothing,
# illegal macros, unconnected supplies, unrouted nets, router markers and
# negative slack, each failing unless signoff/pending lists it
layout-checks: $(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) --only $(LAYOUT_CHECKS) --out $(SIGNOFF_OUT)/layout -j $(THREADS)

# Every step runs, and the summary counts them.
CI_STEPS := function finish gds check-floorplan check-floorplan-fails early layout-checks \
	check-scan check-scan-fails check-reset check-reset-fails check-targets check-targets-fails \
	equiv-layout

ci: | $(LOGS)
	: > $(CI_LOG)
	for step in $(CI_STEPS); do \
	    if $(MAKE) --no-print-directory $$step; then \
	        echo "PASS $$step" >> $(CI_LOG); \
	    else \
	        echo "FAIL $$step" >> $(CI_LOG); \
	    fi; \
	done
	cat $(CI_LOG)
	passed=$$(grep -c '^PASS' $(CI_LOG) || true); \
	failed=$$(grep -c '^FAIL' $(CI_LOG) || true); \
	echo "$$passed passed, $$failed failed"; \
	test "$$failed" -eq 0

# Whole sign-off from a clean checkout: every stage to GDS, the hand-off set
# with its checks, the project's own checks, then the sign-off command.
# SIGNOFF_ARGS takes --record or --release.
SIGNOFF_ARGS ?=

.PHONY: signoff
signoff: handoff check-floorplan checks
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT)/$(CONFIG) $(SIGNOFF_ARGS)
