# FINAL LAYOUT CHECKS
FINAL_STAGE ?= 6_final
TILE_CHECK_LOGS ?= $(TILE_WORK)/logs/$(PLATFORM)/tf_tile/base
TOP_CHECK_LOGS ?= $(TOP_WORK)/logs/$(PLATFORM)/tf_top/$(TOP_FINAL_VARIANT)
CHECK_PASSED = '^check_floorplan: [0-9]* passed, 0 failed'

.PHONY: check-tile-final check-top-final check-final-selftest

# The verdict is read from the log too, so a run that stops before it fails.
check-tile-final:
	$(TILE_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_floorplan.tcl \
	  CHECK_STAGE=$(FINAL_STAGE) LOG_DIR=$(TILE_CHECK_LOGS) RUN_LOG_NAME_STEM=check_final
	grep -q $(CHECK_PASSED) $(TILE_CHECK_LOGS)/check_final.log

check-top-final:
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_FINAL_VARIANT) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_floorplan.tcl \
	  CHECK_STAGE=$(FINAL_STAGE) LOG_DIR=$(TOP_CHECK_LOGS) RUN_LOG_NAME_STEM=check_final
	grep -q $(CHECK_PASSED) $(TOP_CHECK_LOGS)/check_final.log

# Each fault is planted in the loaded tile database, never in its file, and
# the check named after the colon must fail on it.
FINAL_FAULTS = signal_above_top_layer:signal_layers broken_scan_chain:scan_chains
FINAL_SELFTEST_LOG = $(TILE_CHECK_LOGS)/check_final_selftest.log

check-final-selftest:
	@for pair in $(FINAL_FAULTS); do \
	  fault=$${pair%%:*}; check=$${pair##*:}; \
	  $(TILE_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_floorplan.tcl \
	    CHECK_STAGE=$(FINAL_STAGE) CHECK_FAULT=$$fault LOG_DIR=$(TILE_CHECK_LOGS) \
	    RUN_LOG_NAME_STEM=check_final_selftest > /dev/null 2>&1; \
	  if ! grep -q "^FAIL $$check:" $(FINAL_SELFTEST_LOG) || \
	     ! grep -q '^check_floorplan: ' $(FINAL_SELFTEST_LOG); then \
	    echo "check-final-selftest: the $$fault fault was not refused by $$check"; \
	    cat $(FINAL_SELFTEST_LOG); exit 1; \
	  fi; \
	  grep -e '^Fault planted' -e '^FAIL' $(FINAL_SELFTEST_LOG); \
	done
	@echo "check-final-selftest: every planted fault was refused"

# CURRENT DENSITY
# The ir check of a sign-off run leaves the supply currents in its folder.
# Widths and cuts come from the database that the run analysed.
CURRENT_TILE_IR ?= $(BUILD_DIR)/signoff/tf_tile/ir
CURRENT_TOP_IR ?= $(BUILD_DIR)/signoff/tf_top/ir
CURRENT_TILE_ODB ?= $(TILE_RESULTS)/6_final.odb
CURRENT_TOP_ODB ?= $(TOP_FINAL_RESULTS)/6_final.odb
CURRENT_SELFTEST ?= $(BUILD_DIR)/checks/current_selftest

.PHONY: check-current-tile check-current-top check-current-selftest

check-current-tile:
	python3 $(PROJECT_DIR)/scripts/current_density.py $(CURRENT_TILE_IR) --odb $(CURRENT_TILE_ODB)

check-current-top:
	python3 $(PROJECT_DIR)/scripts/current_density.py $(CURRENT_TOP_IR) --odb $(CURRENT_TOP_ODB)

# The copy of the tile's files has its largest VDD current scaled by 1000,
# so the check must fail on that very segment.
check-current-selftest:
	rm -rf $(CURRENT_SELFTEST)
	mkdir -p $(CURRENT_SELFTEST)
	cp $(CURRENT_TILE_IR)/VSS.current.csv $(CURRENT_SELFTEST)
	@line=$$(awk -F, 'FNR > 1 && $$7 + 0 > most { most = $$7 + 0; line = FNR } END { print line }' \
	    $(CURRENT_TILE_IR)/VDD.current.csv); \
	test -n "$$line" || { echo "check-current-selftest: no current in $(CURRENT_TILE_IR)/VDD.current.csv"; exit 1; }; \
	awk -F, -v OFS=, -v line=$$line 'FNR == line { $$7 = sprintf("%.3e", $$7 * 1000) } { print }' \
	  $(CURRENT_TILE_IR)/VDD.current.csv > $(CURRENT_SELFTEST)/VDD.current.csv; \
	echo "VDD current of line $$line scaled by 1000"; \
	if python3 $(PROJECT_DIR)/scripts/current_density.py $(CURRENT_SELFTEST) --odb $(CURRENT_TILE_ODB) \
	    > $(CURRENT_SELFTEST)/check.log 2>&1; then \
	  echo "check-current-selftest: the check passed a scaled current"; exit 1; \
	fi; \
	grep -q "^FAIL VDD .*(line $$line)" $(CURRENT_SELFTEST)/check.log || \
	  { echo "check-current-selftest: the check did not refuse line $$line"; \
	    cat $(CURRENT_SELFTEST)/check.log; exit 1; }
	@grep -e '^FAIL' -e '^current_density' $(CURRENT_SELFTEST)/check.log
	@echo "check-current-selftest: the scaled current was refused"
