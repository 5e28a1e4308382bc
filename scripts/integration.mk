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
