# Checks run on every landing, included by the Makefile

SIGNOFF_CONFIG := signoff/lucuma_hhd.toml
SIGNOFF_OUT := $(BUILD_DIR)/signoff
FUNCTION_CHECKS ?= lock,design,bench
CI_LOG := $(LOGS)/ci_summary.txt

.PHONY: function check-floorplan check-floorplan-fails early ci

# Testbench, lock and design description, judged by the sign-off command
function: | $(LOGS)
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function -j $(THREADS)

# Floorplan and scan targets on the placed design
check-floorplan: $(PNR_DIR)/4_place.def
	openroad -exit -no_splash scripts/check_floorplan.tcl

# The same check on a placed DEF with two digest pins swapped must fail.
check-floorplan-fails: $(PNR_DIR)/4_place.def
	python3 tests/cases/swap_digest_pins.py $(PNR_DIR)/4_place.def $(PNR_DIR)/bad_pins.def
	if CHECK_DEF=$(PNR_DIR)/bad_pins.def openroad -exit -no_splash scripts/check_floorplan.tcl; then \
	    echo "check_floorplan passed a DEF with swapped digest pins"; exit 1; \
	fi

# Constraints and taps before routing
early: $(PNR_DIR)/4_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/4_place.def --out $(SIGNOFF_OUT)/early -j $(THREADS)

# Every step runs, and the summary counts them.
CI_STEPS := function place check-floorplan check-floorplan-fails early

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
