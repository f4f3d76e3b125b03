# Checks run on every landing, included by the Makefile

SIGNOFF_CONFIG := signoff/$(CONFIG).toml
SIGNOFF_OUT := $(BUILD_DIR)/signoff
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
LAYOUT_CHECKS ?= constrained,exceptions,sdc,macros,grid,routing,slack

.PHONY: function layout-checks check-floorplan check-floorplan-fails early ci

# Testbench, coverage, mutants, lock and design description, judged by the
# sign-off command
function: sources | $(LOGS)
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function -j $(THREADS)

# Floorplan and scan targets on the placed design, spares included. An ECO
# places nothing of its own, so its early run reads its final DEF.
PLACED_DEF := $(PNR_DIR)/$(if $(ECO),6_final,$(if $(SPARES),4_spares,4_place)).def

# An ECO keeps its release's floorplan, which the frozen check holds, so its
# floorplan checks are the release's own.
ifdef ECO
check-floorplan check-floorplan-fails:
	$(MAKE) --no-print-directory CONFIG=$(ECO_BASE_CONFIG) $@
else
check-floorplan: $(PLACED_DEF)
	CHECK_DEF=$(PLACED_DEF) openroad -exit -no_splash scripts/check_floorplan.tcl

# The same check must fail on a placed DEF with two digest pins swapped, and
# on one whose die differs from the frozen outline.
check-floorplan-fails: $(PLACED_DEF)
	python3 tests/cases/swap_digest_pins.py $(PLACED_DEF) $(PNR_DIR)/bad_pins.def
	if CHECK_DEF=$(PNR_DIR)/bad_pins.def openroad -exit -no_splash scripts/check_floorplan.tcl; then \
	    echo "check_floorplan passed a DEF with swapped digest pins"; exit 1; \
	fi
	python3 tests/cases/grow_die.py $(PLACED_DEF) $(PNR_DIR)/bad_die.def
	if CHECK_DEF=$(PNR_DIR)/bad_die.def openroad -exit -no_splash scripts/check_floorplan.tcl; then \
	    echo "check_floorplan passed a DEF with a wider die"; exit 1; \
	fi
endif

# Constraints and taps before routing, on the placed design with its spares
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early -j $(THREADS)

# The routed layout: unconstrained endpoints, constraints that match nothing,
# illegal macros, unconnected supplies, unrouted nets, router markers and
# negative slack, each failing unless signoff/pending lists it
layout-checks: $(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) --only $(LAYOUT_CHECKS) --out $(SIGNOFF_OUT)/layout -j $(THREADS)

# Landing checks
# CI lays out the release being closed, 1.5, through detailed routing, and
# runs the function checks of every configuration on the RTL. Releases 1.0 to
# 1.4 are signed off, and make signoff rebuilds their netlists and layouts
# byte for byte, so their layouts leave CI. Release 1.5 places its own pins,
# so no earlier release is routed here. Every step runs in one of five lanes,
# its output goes to its own log, and the summary counts them.
CI_CONFIGS := lucuma_hhd lucuma_hhd_levels8
CI_LOWPOWER_CONFIG := lucuma_hhd_lowpower
CI_FUNCTION_STEPS := function check-reset-rtl check-reset-fails check-levels-fails
CI_FUNCTION_CHECKS_RELEASED := lock,design,bench
CI_RELEASED_CONFIGS := lucuma_hhd_eco1 lucuma_hhd_1500 lucuma_hhd_spares lucuma_hhd_eco2
CI_RELEASE_CONFIG := lucuma_hhd_levels4
CI_ROUTE_STEPS := finish gds
# Router, slack and constraint checks of the routed layout
CI_LAYOUT_CHECKS := constrained,exceptions,sdc,macros,grid,routing,slack
CI_RELEASE_STEPS := early check-floorplan check-floorplan-fails check-scan check-scan-fails check-reset-netlist \
	check-targets check-targets-fails equiv-synth equiv-layout check-gates-fails check-gate-activity \
	check-gate-activity-fails check-gate-activity-valid-fails check-keystore-words check-keystore-words-fails
CI_DIR := build/ci
CI_LOG := $(CI_DIR)/summary.txt
CI_THREADS ?= 4

# $(call ci_lane,CONFIGS,STEPS,EXTRA MAKE ARGUMENTS)
ci_lane = for config in $(1); do \
	    for step in $(2); do \
	        log=$(CI_DIR)/$$config-$$step.log; \
	        start=$$(date +%s); \
	        if $(MAKE) --no-print-directory CONFIG=$$config THREADS=$(CI_THREADS) $(3) $$step > $$log 2>&1; then \
	            verdict=PASS; \
	        else \
	            verdict=FAIL; \
	            tail -40 $$log; \
	        fi; \
	        echo "$$verdict $$config $$step ($$(( $$(date +%s) - start )) s)" | tee -a $(CI_LOG); \
	    done; \
	done

.PHONY: ci-route-release ci-release-layout-lane ci-release-lane ci-function-lane ci-release-function-lane \
	ci-lowpower-function-lane

ci-route-release:
	$(call ci_lane,$(CI_RELEASE_CONFIG),$(CI_ROUTE_STEPS))

ci-release-layout-lane: ci-route-release
	$(call ci_lane,$(CI_RELEASE_CONFIG),layout-checks,LAYOUT_CHECKS=$(CI_LAYOUT_CHECKS))

ci-release-lane: ci-route-release
	$(call ci_lane,$(CI_RELEASE_CONFIG),$(CI_RELEASE_STEPS))

# Function checks on the RTL: the full set for releases 1.0, 1.1 and 1.4 and
# for release 1.5, and lock, design and bench for the ECOs and the grade's
# earlier configurations
ci-function-lane:
	$(call ci_lane,$(CI_CONFIGS),$(CI_FUNCTION_STEPS))
	$(call ci_lane,$(CI_RELEASED_CONFIGS),function,FUNCTION_CHECKS=$(CI_FUNCTION_CHECKS_RELEASED))

ci-release-function-lane:
	$(call ci_lane,$(CI_RELEASE_CONFIG),$(CI_FUNCTION_STEPS))

ci-lowpower-function-lane:
	$(call ci_lane,$(CI_LOWPOWER_CONFIG),$(CI_FUNCTION_STEPS))

ci:
	mkdir -p "$$(readlink -m build)" $(CI_DIR)
	: > $(CI_LOG)
	start=$$(date +%s); \
	for config in lucuma_hhd_eco1 lucuma_hhd_eco2 $(CI_LOWPOWER_CONFIG) $(CI_RELEASE_CONFIG); do \
	    $(MAKE) --no-print-directory CONFIG=$$config sources > $(CI_DIR)/sources-$$config.log 2>&1 \
	        || { cat $(CI_DIR)/sources-$$config.log; exit 1; }; \
	done; \
	$(MAKE) --no-print-directory -j 5 ci-release-layout-lane ci-release-lane ci-function-lane \
	    ci-release-function-lane ci-lowpower-function-lane || true; \
	echo "CI time $$(( $$(date +%s) - start )) s" | tee -a $(CI_LOG)
	sort -k2,2 -s $(CI_LOG) | grep -E '^(PASS|FAIL)'
	passed=$$(grep -c '^PASS' $(CI_LOG) || true); \
	failed=$$(grep -c '^FAIL' $(CI_LOG) || true); \
	echo "$$passed passed, $$failed failed"; \
	test "$$failed" -eq 0 -a "$$passed" -gt 0

# Released builds
# Releases 1.0 to 1.4 must rebuild their synthesized netlists, routed DEFs
# and the LEFs of releases 1.0.1, 1.3 and 1.4 with the hashes of their records
# (runs/released.sha256). Release 1.3.1's netlist is the resynthesis of its
# patched RTL, which its layout does not read, so it is made on its own. The
# list with one hash changed must fail.
RELEASED_HASHES := runs/released.sha256
RELEASED_CONFIGS := lucuma_hhd lucuma_hhd_eco1 lucuma_hhd_levels8 lucuma_hhd_1500 lucuma_hhd_spares lucuma_hhd_eco2 \
	lucuma_hhd_lowpower

.PHONY: check-releases
check-releases:
	env -u PIN_REFERENCE_LEF $(MAKE) --no-print-directory CONFIG=lucuma_hhd_eco1 views
	for config in $(RELEASED_CONFIGS); do \
	    env -u PIN_REFERENCE_LEF $(MAKE) --no-print-directory CONFIG=$$config finish || exit 1; \
	done
	env -u PIN_REFERENCE_LEF $(MAKE) --no-print-directory CONFIG=lucuma_hhd_spares build/spares/views/lucuma_hhd.lef
	env -u PIN_REFERENCE_LEF $(MAKE) --no-print-directory CONFIG=lucuma_hhd_lowpower build/lowpower/views/lucuma_hhd.lef
	env -u PIN_REFERENCE_LEF $(MAKE) --no-print-directory CONFIG=lucuma_hhd_eco2 synth
	sha256sum --check --strict $(RELEASED_HASHES)
	mkdir -p build/checks
	awk 'NR == 1 { $$0 = (substr($$0, 1, 1) == "0" ? "1" : "0") substr($$0, 2) } { print }' \
	    $(RELEASED_HASHES) > build/checks/released_bad.sha256
	if sha256sum --check --strict --quiet build/checks/released_bad.sha256 > /dev/null 2>&1; then \
	    echo "hash check passed a list with one hash changed"; exit 1; \
	fi
	echo "every released netlist, DEF and LEF rebuilt byte for byte"

# Whole sign-off from a clean checkout: every stage to GDS, the hand-off set
# with its checks, the project's own checks, then the sign-off command.
# SIGNOFF_ARGS takes --record or --release. The own checks run to the end
# even where one fails, and the sign-off command runs after them in any case,
# so that one run gives every verdict; the target fails if anything failed.
SIGNOFF_ARGS ?=

.PHONY: signoff
signoff:
	status=0; \
	$(MAKE) --no-print-directory -k handoff check-floorplan checks check-releases || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT)/$(CONFIG) $(SIGNOFF_ARGS) || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: an own check or the sign-off command failed"; fi; \
	exit $$status
