# TOP
TOP_CONFIG = flow/tf_top/config.mk
TOP_WORK = $(BUILD_DIR)/flow/tf_top
TOP_RESULTS = $(TOP_WORK)/results/$(PLATFORM)/tf_top/base
TOP_LOGS = $(TOP_WORK)/logs/$(PLATFORM)/tf_top/base
TOP_ORFS = $(call orfs,$(TOP_CONFIG),$(TOP_WORK))

.PHONY: top-synth top-floorplan top-gpl top-place top-cts top-route top-final top-timing top-image clean-top
.PHONY: check-top-floorplan print-top-synth-netlist print-top-gpl-odb print-top-place-odb

top-synth:
	$(TOP_ORFS) synth
	$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/cell_count.tcl \
	  COUNT_STAGE=1_synth RUN_LOG_NAME_STEM=1_cell_count

top-floorplan:
	$(TOP_ORFS) floorplan

top-gpl:
	$(TOP_ORFS) 3_3_place_gp
	$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/tf_top/report_timing.tcl \
	  TIMING_STAGE=3_3_place_gp RUN_LOG_NAME_STEM=3_3_timing

top-place:
	$(TOP_ORFS) place
	$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/cell_count.tcl \
	  COUNT_STAGE=3_place RUN_LOG_NAME_STEM=3_cell_count

# The later stages run without make's dependency chain, because the tile's
# views are rewritten once the tile is routed while the top's placement,
# made with the placed tile's views, stands.
top-cts:
	$(TOP_ORFS) do-cts

top-route:
	$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/tf_top/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt
	test -f $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

top-final:
	$(TOP_ORFS) do-finish
	$(TOP_ORFS) do-gds
	$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/cell_count.tcl \
	  COUNT_STAGE=6_final RUN_LOG_NAME_STEM=6_cell_count

top-timing:
	$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/tf_top/report_timing.tcl \
	  TIMING_STAGE=3_place RUN_LOG_NAME_STEM=3_timing

# The picture is drawn by the GUI without a display.
# TOP_IMAGE_VARIANT = eco with TOP_IMAGE_STAGE = 6_final draws the signed-off
# layout; IMAGE_SUPPLY = 1 adds the TopMetal1 and TopMetal2 straps.
top-image:
	QT_QPA_PLATFORM=offscreen $(TOP_ORFS) FLOW_VARIANT=$(TOP_IMAGE_VARIANT) run \
	  OPENROAD_CMD='$$(OPENROAD_EXE) -gui -exit $$(OPENROAD_ARGS)' \
	  RUN_SCRIPT=$(PROJECT_DIR)/flow/tf_top/image.tcl IMAGE_STAGE=$(TOP_IMAGE_STAGE) \
	  IMAGE_SUPPLY=$(IMAGE_SUPPLY) RUN_LOG_NAME_STEM=$(TOP_IMAGE_STAGE)_image
	ls -l $(TOP_WORK)/reports/$(PLATFORM)/tf_top/$(TOP_IMAGE_VARIANT)/tf_top_*.png

TOP_IMAGE_STAGE ?= 3_place
TOP_IMAGE_VARIANT ?= base
IMAGE_SUPPLY ?= 0

# The run target pipes the tool through tee, so the verdict is read from the log.
check-top-floorplan:
	$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_floorplan.tcl \
	  CHECK_STAGE=$(TOP_FLOORPLAN_STAGE) LOG_DIR=$(TOP_FLOORPLAN_LOGS) RUN_LOG_NAME_STEM=check_floorplan
	grep -q '^check_floorplan: [0-9]* passed, 0 failed' $(TOP_FLOORPLAN_LOGS)/check_floorplan.log

TOP_FLOORPLAN_STAGE ?= 3_3_place_gp
TOP_FLOORPLAN_LOGS ?= $(TOP_LOGS)

# A row 2.0 um from an SRAM, inside the flow's 2.5 um cut but outside the
# 1.0 um that gave the NW.b1 markers, is planted in the loaded database.
.PHONY: check-top-floorplan-selftest
check-top-floorplan-selftest:
	@$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_floorplan.tcl \
	  CHECK_STAGE=$(TOP_FLOORPLAN_STAGE) CHECK_FAULT=row_near_macro LOG_DIR=$(TOP_FLOORPLAN_LOGS) \
	  RUN_LOG_NAME_STEM=check_floorplan_selftest > /dev/null 2>&1 || true
	@grep -q '^Fault planted' $(TOP_FLOORPLAN_LOGS)/check_floorplan_selftest.log && \
	  grep -q '^FAIL macro_keepouts: .*check_fault' $(TOP_FLOORPLAN_LOGS)/check_floorplan_selftest.log && \
	  grep -q '^check_floorplan: ' $(TOP_FLOORPLAN_LOGS)/check_floorplan_selftest.log || \
	  { echo "check-top-floorplan-selftest: the row near a macro was not refused by macro_keepouts"; \
	    cat $(TOP_FLOORPLAN_LOGS)/check_floorplan_selftest.log; exit 1; }
	@grep -e '^Fault planted' -e '^FAIL' $(TOP_FLOORPLAN_LOGS)/check_floorplan_selftest.log
	@echo "check-top-floorplan-selftest: the planted row was refused"

print-top-synth-netlist:
	@echo $(TOP_RESULTS)/1_2_yosys.v

print-top-gpl-odb:
	@echo $(TOP_RESULTS)/3_3_place_gp.odb

print-top-place-odb:
	@echo $(TOP_RESULTS)/3_place.odb

clean-top:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects

# ECO
# The routed top is repaired in a variant of its own, whose 6_final files
# sign-off and the own checks read.
TOP_ECO = $(TOP_WORK)/results/$(PLATFORM)/tf_top/eco
TOP_FINAL_VARIANT ?= eco
TOP_FINAL_RESULTS = $(TOP_WORK)/results/$(PLATFORM)/tf_top/$(TOP_FINAL_VARIANT)

.PHONY: top-eco
top-eco:
	mkdir -p $(TOP_ECO)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_ECO)/5_eco_input.odb
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO)/5_eco_input.sdc
	rm -f $(TOP_ECO)/6_1_fill.odb
	$(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(PROJECT_DIR)/flow/tf_top/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -f $(TOP_ECO)/6_1_fill.odb
	cp $(TOP_ECO)/6_1_fill.sdc $(TOP_ECO)/6_final.sdc
	$(TOP_ORFS) FLOW_VARIANT=eco do-6_report do-gds
	$(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/cell_count.tcl \
	  COUNT_STAGE=6_final RUN_LOG_NAME_STEM=6_cell_count
