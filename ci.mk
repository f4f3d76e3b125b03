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

# Floorplan and scan targets on the placed design
# An ECO keeps its release's floorplan, which the frozen check holds, so its
# floorplan checks are the release's own.
ifdef ECO
check-floorplan check-floorplan-fails:
	$(MAKE) --no-print-directory CONFIG=$(ECO_BASE_CONFIG) $@
else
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
endif

# Constraints and taps before routing
early: $(PNR_DIR)/4_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/4_place.def --out $(SIGNOFF_OUT)/early -j $(THREADS)

# The routed layout: unconstrained endpoints, constraints that match nothing,
# illegal macros, unconnected supplies, unrouted nets, router markers and
# negative slack, each failing unless signoff/pending lists it
layout-checks: $(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) --only $(LAYOUT_CHECKS) --out $(SIGNOFF_OUT)/layout -j $(THREADS)

# Landing checks of every configuration in six lanes side by side: a layout
# lane for each release, an ECO lane, two lanes for the speed grade and a
# function lane. A layout lane runs the flow, which is pinned at eight threads, and the
# checks of the routed layout. The function lane runs the sign-off command's
# function checks and the simulations of the RTL, and needs nothing that the
# layout lanes build. Every step runs, its output goes to its own log, and the
# summary counts them.
#
# The sign-off command's constrained, exceptions and sdc checks take about 20
# minutes on a routed layout, so only the speed grade, the configuration being
# closed, runs them there. Releases 1.0 and 1.1 take them from their early run
# on the placed design, and make signoff runs them on every routed layout.
# Every release is routed and checked for macros and supplies. The slack and
# routing checks take 11 to 13 GB each; with four configurations, three such
# runs side by side came within 3 GB of the machine's 47 GB, so release 1.1
# leaves them to make signoff, and releases 1.0, 1.0.1 and 1.2 run them here.
CI_CONFIGS := lucuma_hhd lucuma_hhd_levels8
CI_LAYOUT_STEPS := finish gds check-floorplan check-floorplan-fails early layout-checks \
	check-scan check-scan-fails check-reset-netlist check-targets check-targets-fails equiv-layout
CI_LAYOUT_CHECKS_lucuma_hhd := macros,grid,routing,slack
CI_LAYOUT_CHECKS_lucuma_hhd_levels8 := macros,grid
CI_FUNCTION_STEPS := function check-reset-rtl check-reset-fails check-levels-fails

# The ECO of release 1.0.1 runs in a lane of its own once release 1.0's lane
# has routed its database: the ECO stage, which stops on any router marker,
# the routing and slack checks of its layout, the proofs of its netlist
# against the patched RTL, and the proof that release 1.0's netlist differs
# from it. Its function checks are lock, design and bench, in the function
# lane. Its layout checks wait for release 1.0's: with four routed-layout
# runs of the sign-off command side by side beside the grade's early run and
# the function lane, the machine ran out of memory and a routing check was
# killed.
CI_ECO_CONFIG := lucuma_hhd_eco1
CI_ROUTE_STEPS := finish gds
CI_ECO_STEPS := gds layout-checks equiv-layout-pair equiv-release-differs
CI_LAYOUT_CHECKS_lucuma_hhd_eco1 := routing,slack
CI_FUNCTION_CHECKS_lucuma_hhd_eco1 := lock,design,bench

# The speed grade places its pins from release 1.0.1's LEF, so its lanes start
# once the ECO stage and that LEF stand. One runs the whole flow and then the
# router, slack and constraint checks of the routed layout; beside those
# checks a second lane runs the early run, the drop-in and SLVT checks and the
# proof of the routed netlist against the patched RTL. Its function checks are
# lock, design and bench.
CI_GRADE_CONFIG := lucuma_hhd_1500
CI_GRADE_STEPS := early check-drop-in check-drop-in-fails check-targets equiv-layout
CI_LAYOUT_CHECKS_lucuma_hhd_1500 := constrained,exceptions,sdc,macros,grid,routing,slack
CI_FUNCTION_CHECKS_lucuma_hhd_1500 := lock,design,bench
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

.PHONY: ci-function-lane ci-route-lucuma_hhd ci-route-eco ci-eco-lane ci-route-grade ci-grade-layout-lane ci-grade-lane $(CI_CONFIGS:%=ci-layout-lane-%)
ci-route-lucuma_hhd:
	$(call ci_lane,lucuma_hhd,$(CI_ROUTE_STEPS))

ci-layout-lane-lucuma_hhd: ci-route-lucuma_hhd
	$(call ci_lane,lucuma_hhd,$(filter-out $(CI_ROUTE_STEPS),$(CI_LAYOUT_STEPS)),LAYOUT_CHECKS=$(CI_LAYOUT_CHECKS_lucuma_hhd))

# The ECO stage and release 1.0.1's LEF, which the grade's floorplan reads
ci-route-eco: ci-route-lucuma_hhd
	$(call ci_lane,$(CI_ECO_CONFIG),finish views)

ci-eco-lane: ci-route-eco ci-layout-lane-lucuma_hhd
	$(call ci_lane,$(CI_ECO_CONFIG),$(CI_ECO_STEPS),LAYOUT_CHECKS=$(CI_LAYOUT_CHECKS_$(CI_ECO_CONFIG)))

ci-route-grade: ci-route-eco
	$(call ci_lane,$(CI_GRADE_CONFIG),$(CI_ROUTE_STEPS))

ci-grade-layout-lane: ci-route-grade
	$(call ci_lane,$(CI_GRADE_CONFIG),layout-checks,LAYOUT_CHECKS=$(CI_LAYOUT_CHECKS_$(CI_GRADE_CONFIG)))

ci-grade-lane: ci-route-grade
	$(call ci_lane,$(CI_GRADE_CONFIG),$(CI_GRADE_STEPS))

ci-layout-lane-lucuma_hhd_levels8:
	$(call ci_lane,lucuma_hhd_levels8,$(CI_LAYOUT_STEPS),LAYOUT_CHECKS=$(CI_LAYOUT_CHECKS_lucuma_hhd_levels8))

ci-function-lane:
	$(call ci_lane,$(CI_CONFIGS),$(CI_FUNCTION_STEPS))
	$(call ci_lane,$(CI_ECO_CONFIG),function,FUNCTION_CHECKS=$(CI_FUNCTION_CHECKS_$(CI_ECO_CONFIG)))
	$(call ci_lane,$(CI_GRADE_CONFIG),function,FUNCTION_CHECKS=$(CI_FUNCTION_CHECKS_$(CI_GRADE_CONFIG)))

ci:
	mkdir -p "$$(readlink -m build)" $(CI_DIR)
	: > $(CI_LOG)
	start=$$(date +%s); \
	$(MAKE) --no-print-directory CONFIG=$(CI_ECO_CONFIG) sources > $(CI_DIR)/sources.log 2>&1 || { cat $(CI_DIR)/sources.log; exit 1; }; \
	$(MAKE) --no-print-directory -j 6 $(CI_CONFIGS:%=ci-layout-lane-%) ci-eco-lane ci-grade-layout-lane ci-grade-lane \
	    ci-function-lane || true; \
	echo "CI time $$(( $$(date +%s) - start )) s" | tee -a $(CI_LOG)
	sort -k2,2 -s $(CI_LOG) | grep -E '^(PASS|FAIL)'
	passed=$$(grep -c '^PASS' $(CI_LOG) || true); \
	failed=$$(grep -c '^FAIL' $(CI_LOG) || true); \
	echo "$$passed passed, $$failed failed"; \
	test "$$failed" -eq 0 -a "$$passed" -gt 0

# Whole sign-off from a clean checkout: every stage to GDS, the hand-off set
# with its checks, the project's own checks, then the sign-off command.
# SIGNOFF_ARGS takes --record or --release. The own checks run to the end
# even where one fails, and the sign-off command runs after them in any case,
# so that one run gives every verdict; the target fails if anything failed.
SIGNOFF_ARGS ?=

.PHONY: signoff
signoff:
	status=0; \
	$(MAKE) --no-print-directory -k handoff check-floorplan checks || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT)/$(CONFIG) $(SIGNOFF_ARGS) || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: an own check or the sign-off command failed"; fi; \
	exit $$status
