# SCAN SHIFT
SCAN_DIR = $(PROJECT_DIR)/scripts/scan_shift
SCAN_CHECKS = $(BUILD_DIR)/checks
TILE_NETLIST ?= $(BUILD_DIR)/flow/tf_tile/results/$(PLATFORM)/tf_tile/base/6_final.v
TOP_NETLIST ?= $(TOP_FINAL_RESULTS)/6_final.v
SCAN_SELFTEST_CHAIN = 1

.PHONY: check-scan-tile check-scan-top check-scan-selftest

check-scan-tile:
	python3 $(SCAN_DIR)/scan_shift.py --top tf_tile --out $(SCAN_CHECKS)/scan_tile $(TILE_NETLIST)

check-scan-top:
	python3 $(SCAN_DIR)/scan_shift.py --top tf_top --out $(SCAN_CHECKS)/scan_top $(TOP_NETLIST) $(TILE_NETLIST)

# Two broken copies of the tile netlist must each fail chain 1 alone. In the
# first, one flop's scan input is moved to its data net, which cuts the chain
# in the netlist as well. In the second, its scan enable is tied low, which
# only the shift can show.
check-scan-selftest:
	@mkdir -p $(SCAN_CHECKS)/scan_selftest
	@for mode in scd sce; do \
	  log=$(SCAN_CHECKS)/scan_selftest/$$mode.log; \
	  python3 $(SCAN_DIR)/break_link.py --module tf_tile --chain $(SCAN_SELFTEST_CHAIN) --mode $$mode \
	    $(TILE_NETLIST) $(SCAN_CHECKS)/scan_selftest/$$mode.v || exit 1; \
	  if python3 $(SCAN_DIR)/scan_shift.py --top tf_tile --out $(SCAN_CHECKS)/scan_selftest/$$mode \
	      $(SCAN_CHECKS)/scan_selftest/$$mode.v > $$log 2>&1; then \
	    cat $$log; echo "check-scan-selftest: the check passed a broken $$mode link"; exit 1; \
	  fi; \
	  cat $$log; \
	  grep -Eq '^ +$(SCAN_SELFTEST_CHAIN) .* FAIL$$' $$log && \
	    grep -q '^scan_shift: 3 passed, 1 failed$$' $$log || \
	    { echo "check-scan-selftest: the $$mode case failed for another reason"; exit 1; }; \
	done
	@echo "check-scan-selftest: both broken links were caught on chain $(SCAN_SELFTEST_CHAIN)"

# RESET
RESET_X_DIR = $(BUILD_DIR)/checks/reset_x

.PHONY: check-reset-x check-reset-x-selftest

check-reset-x:
	bash $(PROJECT_DIR)/scripts/reset_x.sh $(RESET_X_DIR)

# A copy of the BIST controller without the reset of bist_fail must fail on
# that output.
check-reset-x-selftest:
	@mkdir -p $(RESET_X_DIR)_selftest
	@sed "/bist_fail <= 1'b0;/d" $(PROJECT_DIR)/rtl/tf_mbist.sv > $(RESET_X_DIR)_selftest/tf_mbist.sv
	@if cmp -s $(PROJECT_DIR)/rtl/tf_mbist.sv $(RESET_X_DIR)_selftest/tf_mbist.sv; then \
	  echo "check-reset-x-selftest: no reset was removed"; exit 1; \
	fi
	@if bash $(PROJECT_DIR)/scripts/reset_x.sh $(RESET_X_DIR)_selftest/run $(RESET_X_DIR)_selftest/tf_mbist.sv \
	    > $(RESET_X_DIR)_selftest/check.log 2>&1; then \
	  cat $(RESET_X_DIR)_selftest/check.log; \
	  echo "check-reset-x-selftest: the check passed a missing reset"; exit 1; \
	fi
	@cat $(RESET_X_DIR)_selftest/check.log
	@grep -q '^reset_x: FAIL unknown after reset: bist_fail$$' $(RESET_X_DIR)_selftest/check.log || \
	  { echo "check-reset-x-selftest: the check failed for another reason"; exit 1; }
	@echo "check-reset-x-selftest: the missing reset was caught"

# CHI-SQUARE LATENCY
CHI2_LATENCY_DIR ?= $(BUILD_DIR)/checks/chi2_latency
CHI2_LATENCY_PATCH = $(PROJECT_DIR)/tests/cases/chi2_extra_stage.patch

.PHONY: check-chi2-latency check-chi2-latency-selftest

check-chi2-latency:
	bash $(PROJECT_DIR)/scripts/chi2_latency.sh $(CHI2_LATENCY_DIR)

# A copy with one more register between the residuals and the select loop
# must fail on the latency assertion alone, and the real RTL must pass.
check-chi2-latency-selftest: check-chi2-latency
	@mkdir -p $(CHI2_LATENCY_DIR)_selftest
	@if bash $(PROJECT_DIR)/scripts/chi2_latency.sh $(CHI2_LATENCY_DIR)_selftest/run $(CHI2_LATENCY_PATCH) \
	    > $(CHI2_LATENCY_DIR)_selftest/check.log 2>&1; then \
	  cat $(CHI2_LATENCY_DIR)_selftest/check.log; \
	  echo "check-chi2-latency-selftest: the check passed a pipeline with a stage added"; exit 1; \
	fi
	@cat $(CHI2_LATENCY_DIR)_selftest/check.log
	@grep -m1 -hE '^(\[[0-9]+\] )?%Error|^FAIL |^BENCH FAIL' $(CHI2_LATENCY_DIR)_selftest/run/run1.log | \
	  grep -q 'a_chi2_latency: chi2_latency: chi-square of hits [0-9a-f]* not at the select stage 7 edges after the hit register, limit 6$$' || \
	  { echo "check-chi2-latency-selftest: the check failed for another reason"; exit 1; }
	@grep -m1 'a_chi2_latency' $(CHI2_LATENCY_DIR)_selftest/run/run1.log
	@echo "check-chi2-latency-selftest: the added stage was caught"
