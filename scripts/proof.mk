# SCAN INPUT FALSE PATH
PROOF_SCRIPTS = $(PROJECT_DIR)/scripts/scan_in_proof
PROOF_DIR ?= $(BUILD_DIR)/checks/scan_in_false
PROOF_THREADS ?= 2
PROOF_SELFTEST_BIT = scan_in[1]
TILE_NETLIST ?= $(BUILD_DIR)/flow/tf_tile/results/$(PLATFORM)/tf_tile/base/6_final.v
SCAN_IN_PROOF = python3 $(PROOF_SCRIPTS)/scan_in_proof.py --top tf_tile --source scan_in --tie scan_en=0 \
  --threads $(PROOF_THREADS)

.PHONY: check-scan-in-false check-scan-in-false-selftest

check-scan-in-false:
	$(SCAN_IN_PROOF) --out $(PROOF_DIR)/tile $(TILE_NETLIST)

# The first copy XORs one scan_in bit into the data input of a flop and must
# fail on that flop. The second XORs it in twice, which cancels but leaves a
# path that only the SAT step can clear, so it must pass through that step.
check-scan-in-false-selftest:
	@mkdir -p $(PROOF_DIR)/selftest
	@log=$(PROOF_DIR)/selftest/leak.log; \
	python3 $(PROOF_SCRIPTS)/leak.py --bit '$(PROOF_SELFTEST_BIT)' --mode leak \
	  $(TILE_NETLIST) $(PROOF_DIR)/selftest/leak.v > $$log 2>&1 || { cat $$log; exit 1; }; \
	if $(SCAN_IN_PROOF) --out $(PROOF_DIR)/selftest/leak $(PROOF_DIR)/selftest/leak.v >> $$log 2>&1; then \
	  cat $$log; echo "check-scan-in-false-selftest: the check passed a scan_in bit on a flop's data input"; exit 1; \
	fi; \
	cat $$log; \
	flop=$$(sed -n 's/^leak: .* into D of //p' $$log); \
	test -n "$$flop" && \
	  grep -qxF "scan_in_proof: FAIL $(PROOF_SELFTEST_BIT) reaches $$flop next state" $$log && \
	  grep -q '^scan_in_proof: FAIL 1 of 4 scan_in bits reach an endpoint' $$log || \
	  { echo "check-scan-in-false-selftest: the leak case failed for another reason"; exit 1; }
	@log=$(PROOF_DIR)/selftest/masked.log; \
	python3 $(PROOF_SCRIPTS)/leak.py --bit '$(PROOF_SELFTEST_BIT)' --mode masked \
	  $(TILE_NETLIST) $(PROOF_DIR)/selftest/masked.v > $$log 2>&1 || { cat $$log; exit 1; }; \
	if ! $(SCAN_IN_PROOF) --out $(PROOF_DIR)/selftest/masked $(PROOF_DIR)/selftest/masked.v >> $$log 2>&1; then \
	  cat $$log; echo "check-scan-in-false-selftest: the check failed a path that cancels"; exit 1; \
	fi; \
	cat $$log; \
	grep -qxF 'scan_in_proof: $(PROOF_SELFTEST_BIT) changes none of them' $$log && \
	  grep -q '^scan_in_proof: PASS .*, 1 by SAT ' $$log || \
	  { echo "check-scan-in-false-selftest: the masked case did not go through the SAT step"; exit 1; }
	@echo "check-scan-in-false-selftest: the leak on $(PROOF_SELFTEST_BIT) was caught and the cancelling path cleared"
