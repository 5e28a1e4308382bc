# PIN MAP
# The map in the integration notes is generated from the hand-off abstract
# and committed with it.
PIN_MAP_LEF ?= $(PROJECT_DIR)/handoff/tf_top.lef
PIN_MAP_RST ?= $(PROJECT_DIR)/doc/generated/tf_top_pins.rst
PIN_MAP = python3 $(PROJECT_DIR)/scripts/pin_map.py
PIN_MAP_SELFTEST_DIR ?= $(BUILD_DIR)/checks/pin_map_selftest

.PHONY: pin-map pin-map-selftest

pin-map:
	$(PIN_MAP) $(PIN_MAP_LEF) --out $(PIN_MAP_RST)

# Each bad abstract must be refused for its own reason and leave no map.
PIN_MAP_FAULTS = pin_map_off_edge:'off every edge' pin_map_no_pins:'has no PIN section'

pin-map-selftest:
	rm -rf $(PIN_MAP_SELFTEST_DIR)
	mkdir -p $(PIN_MAP_SELFTEST_DIR)
	@for pair in $(PIN_MAP_FAULTS); do \
	  case=$${pair%%:*}; reason=$${pair#*:}; \
	  log=$(PIN_MAP_SELFTEST_DIR)/$$case.log; \
	  if $(PIN_MAP) $(PROJECT_DIR)/tests/cases/$$case.lef --out $(PIN_MAP_SELFTEST_DIR)/$$case.rst > $$log 2>&1; then \
	    cat $$log; echo "pin-map-selftest: $$case.lef was passed"; exit 1; \
	  fi; \
	  grep -q "^pin_map: FAIL .*$$reason" $$log || \
	    { cat $$log; echo "pin-map-selftest: $$case.lef failed for another reason"; exit 1; }; \
	  test ! -e $(PIN_MAP_SELFTEST_DIR)/$$case.rst || \
	    { echo "pin-map-selftest: $$case.lef left a map behind"; exit 1; }; \
	  cat $$log; \
	done
	@echo "pin-map-selftest: both bad abstracts were refused"

# FIGURES
# The figures that the notes quote, each with its source in the build. A
# figure that cannot be read is listed as MISSING and the target fails.
INTEGRATION_BUILD ?= $(BUILD_DIR)
INTEGRATION_FIGURES_ARGS ?=
INTEGRATION_FIGURES = python3 $(PROJECT_DIR)/scripts/integration_figures.py
INTEGRATION_FIGURES_SELFTEST_DIR ?= $(BUILD_DIR)/checks/integration_figures_selftest

.PHONY: integration-figures integration-figures-selftest

integration-figures:
	$(INTEGRATION_FIGURES) --build $(INTEGRATION_BUILD) $(INTEGRATION_FIGURES_ARGS)

# An empty build and a sign-off report that is not JSON must both fail, and
# name the missing figures.
integration-figures-selftest:
	rm -rf $(INTEGRATION_FIGURES_SELFTEST_DIR)
	mkdir -p $(INTEGRATION_FIGURES_SELFTEST_DIR)/empty $(INTEGRATION_FIGURES_SELFTEST_DIR)/broken/signoff/tf_top
	echo '{"verdict": "PASS", "figures":' > $(INTEGRATION_FIGURES_SELFTEST_DIR)/broken/signoff/tf_top/report.json
	@for case in empty:'MISSING die: no file' broken:'MISSING die: .* is not JSON'; do \
	  name=$${case%%:*}; reason=$${case#*:}; \
	  log=$(INTEGRATION_FIGURES_SELFTEST_DIR)/$$name.log; \
	  if $(INTEGRATION_FIGURES) --build $(INTEGRATION_FIGURES_SELFTEST_DIR)/$$name > $$log 2>&1; then \
	    cat $$log; echo "integration-figures-selftest: the $$name build passed"; exit 1; \
	  fi; \
	  grep -q "^$$reason" $$log || \
	    { cat $$log; echo "integration-figures-selftest: the $$name build failed for another reason"; exit 1; }; \
	  grep -m 1 "^$$reason" $$log; tail -n 1 $$log; \
	done
	@echo "integration-figures-selftest: the empty and the broken build were refused"
