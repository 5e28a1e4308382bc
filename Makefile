PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR ?= $(PROJECT_DIR)/build
NUM_CORES ?= 6
PLATFORM = ihp-sg13g2

# Every ORFS call runs from the project's root, so that the configurations
# and constraints resolve their own paths alike in the flow and in sign-off.
orfs = $(MAKE) --no-print-directory -C $(PROJECT_DIR) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(1) WORK_HOME=$(2) NUM_CORES=$(NUM_CORES)

.PHONY: help
help:
	@echo "tile-synth tile-floorplan tile-gpl tile-place tile-timing tile-image tile-abstract clean-tile"
	@echo "check-floorplan check-floorplan-selftest"

# TILE
TILE_CONFIG = flow/tf_tile/config.mk
TILE_WORK = $(BUILD_DIR)/flow/tf_tile
TILE_RESULTS = $(TILE_WORK)/results/$(PLATFORM)/tf_tile/base
TILE_REPORTS = $(TILE_WORK)/reports/$(PLATFORM)/tf_tile/base
TILE_ORFS = $(call orfs,$(TILE_CONFIG),$(TILE_WORK))

.PHONY: tile-synth tile-floorplan tile-gpl tile-place tile-timing tile-image tile-cts tile-route tile-final
.PHONY: tile-abstract clean-tile

tile-synth:
	$(TILE_ORFS) synth
	$(TILE_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/cell_count.tcl \
	  COUNT_STAGE=1_synth RUN_LOG_NAME_STEM=1_cell_count

tile-floorplan:
	$(TILE_ORFS) floorplan

tile-gpl:
	$(TILE_ORFS) 3_3_place_gp

tile-place:
	$(TILE_ORFS) place
	$(TILE_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/cell_count.tcl \
	  COUNT_STAGE=3_place RUN_LOG_NAME_STEM=3_cell_count

tile-timing:
	$(TILE_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/tf_tile/report_timing.tcl \
	  RUN_LOG_NAME_STEM=3_timing

tile-image:
	$(TILE_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/image.tcl \
	  IMAGE_STAGE=3_place RUN_LOG_NAME_STEM=3_image

tile-cts:
	$(TILE_ORFS) cts

tile-route:
	$(TILE_ORFS) route

tile-final:
	$(TILE_ORFS) finish
	$(TILE_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/cell_count.tcl \
	  COUNT_STAGE=6_final RUN_LOG_NAME_STEM=6_cell_count

# The views come from a copy of the routed stage whose constraints have no
# driving cells, since write_timing_model would add the clock port's driver
# to every arc. Each corner is written in a session of its own, because with
# several corners loaded every view gets the slow clock-to-output times.
# The flow's abstract has no antenna values, so the top could not judge a
# net that crosses the tile's edge: each signal pin gets the gate and
# diffusion areas of the cells on its net in the tile's layout, and the
# top's antenna repair and sign-off then count them. The mean clock arrival
# at the port registers, at both corners, sets how early the top clocks the
# tile (tf_tile_clock.txt).
TILE_ABSTRACT_STAGE ?= 6_final

tile-abstract:
	cp $(TILE_RESULTS)/$(TILE_ABSTRACT_STAGE).odb $(TILE_RESULTS)/6_abstract.odb
	grep -v '^set_driving_cell' $(TILE_RESULTS)/$(TILE_ABSTRACT_STAGE).sdc > $(TILE_RESULTS)/6_abstract.sdc
	rm -f $(TILE_RESULTS)/6_abstract.spef
	if [ -f $(TILE_RESULTS)/$(TILE_ABSTRACT_STAGE).spef ]; then \
	  cp $(TILE_RESULTS)/$(TILE_ABSTRACT_STAGE).spef $(TILE_RESULTS)/6_abstract.spef; fi
	for corner in fast typ slow; do \
	  $(TILE_ORFS) do-generate_abstract CORNERS=$$corner ABSTRACT_SOURCE=6_abstract || exit 1; \
	done
	mv $(TILE_RESULTS)/tf_tile.lef $(TILE_RESULTS)/tf_tile_abstract.lef
	openroad -python -no_splash $(PROJECT_DIR)/scripts/handoff/antenna.py $(TILE_RESULTS)/$(TILE_ABSTRACT_STAGE).odb \
	  $(TILE_RESULTS)/tf_tile_abstract.lef $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_tech.lef \
	  $(TILE_RESULTS)/tf_tile.lef > $(TILE_WORK)/logs/antenna_areas.log 2>&1 || { cat $(TILE_WORK)/logs/antenna_areas.log; exit 1; }
	tail -n 1 $(TILE_WORK)/logs/antenna_areas.log
	rm -f $(TILE_RESULTS)/tf_tile_clock.txt
	for corner in slow fast; do \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/$(PLATFORM) TILE_CORNER=$$corner \
	  TILE_ODB=$(TILE_RESULTS)/$(TILE_ABSTRACT_STAGE).odb TILE_SPEF=$(TILE_RESULTS)/6_abstract.spef \
	  TILE_SDC=$(TILE_RESULTS)/6_abstract.sdc \
	  openroad -exit -no_splash -threads 2 $(PROJECT_DIR)/scripts/clock/tile_latency.tcl \
	    > $(TILE_WORK)/logs/tile_latency_$$corner.log 2>&1 || { tail $(TILE_WORK)/logs/tile_latency_$$corner.log; exit 1; }; \
	  grep '^tile_latency ' $(TILE_WORK)/logs/tile_latency_$$corner.log >> $(TILE_RESULTS)/tf_tile_clock.txt || exit 1; \
	done
	cat $(TILE_RESULTS)/tf_tile_clock.txt
	ls -l $(TILE_RESULTS)/tf_tile.lef $(TILE_RESULTS)/tf_tile_*.lib

clean-tile:
	rm -rf $(TILE_WORK)/results $(TILE_WORK)/logs $(TILE_WORK)/reports $(TILE_WORK)/objects

# FLOORPLAN CHECK
FLOORPLAN_STAGE ?= 3_3_place_gp
FLOORPLAN_LOGS ?= $(TILE_WORK)/logs/$(PLATFORM)/tf_tile/base
FLOORPLAN_SELFTEST_LOG = $(FLOORPLAN_LOGS)/check_floorplan_selftest.log

.PHONY: check-floorplan check-floorplan-selftest

# The verdict is read from the log too, so a run that stops before it fails.
check-floorplan:
	$(TILE_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_floorplan.tcl \
	  CHECK_STAGE=$(FLOORPLAN_STAGE) LOG_DIR=$(FLOORPLAN_LOGS) RUN_LOG_NAME_STEM=check_floorplan
	grep -q '^check_floorplan: [0-9]* passed, 0 failed' $(FLOORPLAN_LOGS)/check_floorplan.log

# The case moves the tile's signals onto Metal5, so the check must fail.
check-floorplan-selftest:
	@if $(call orfs,tests/cases/floorplan_metal5.mk,$(TILE_WORK)) run \
	    RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_floorplan.tcl \
	    CHECK_STAGE=$(FLOORPLAN_STAGE) LOG_DIR=$(FLOORPLAN_LOGS) RUN_LOG_NAME_STEM=check_floorplan_selftest \
	    > /dev/null 2>&1; then \
	  echo "check-floorplan-selftest: the check passed a bad configuration"; exit 1; \
	fi
	@grep -q '^FAIL max_routing_layer' $(FLOORPLAN_SELFTEST_LOG) || \
	  { echo "check-floorplan-selftest: the check failed for another reason"; \
	    cat $(FLOORPLAN_SELFTEST_LOG); exit 1; }
	@grep '^FAIL' $(FLOORPLAN_SELFTEST_LOG)
	@echo "check-floorplan-selftest: the bad configuration was refused"

-include $(PROJECT_DIR)/flow/tf_top/top.mk
-include $(PROJECT_DIR)/scripts/sim.mk
-include $(PROJECT_DIR)/scripts/layout.mk
-include $(PROJECT_DIR)/scripts/flat_timing.mk
-include $(PROJECT_DIR)/scripts/proof.mk
-include $(PROJECT_DIR)/scripts/handoff.mk
-include $(PROJECT_DIR)/scripts/reports.mk
-include $(PROJECT_DIR)/scripts/integration.mk
-include $(PROJECT_DIR)/scripts/view_compare.mk

# CASES
.PHONY: cases check-cases

cases:
	python3 model/gen_cases.py

# The committed cases must be exactly what the generator writes.
check-cases:
	rm -rf $(BUILD_DIR)/ci/cases
	mkdir -p $(BUILD_DIR)/ci/cases
	python3 model/gen_cases.py $(BUILD_DIR)/ci/cases > /dev/null
	cd $(BUILD_DIR)/ci/cases && for file in *; do cmp $$file $(PROJECT_DIR)/tests/cases/$$file || exit 1; done
	test $$(ls $(BUILD_DIR)/ci/cases | wc -l) -eq $$(ls $(PROJECT_DIR)/tests/cases/*.stim $(PROJECT_DIR)/tests/cases/*.exp | wc -l)

# SIGN-OFF
# Hours long, so it runs outside CI.
.PHONY: signoff

signoff:
	bash scripts/signoff.sh

# CI
.PHONY: ci print-tile-gpl-odb

ci:
	bash scripts/ci.sh

print-tile-gpl-odb:
	@echo $(TILE_RESULTS)/3_3_place_gp.odb
