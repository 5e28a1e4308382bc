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
FINAL_FAULTS = signal_above_top_layer:signal_layers broken_scan_chain:scan_chains \
  cells_added:utilization_pct cells_added_at_start:start_utilization_pct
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
# Widths and cuts come from the database that the run analysed. The straps
# that carry the supply pins are bounded from the power check's instance
# power, and the tile's check adds the top's drop at the tile pins to the
# tile's own.
CURRENT_TILE_IR ?= $(BUILD_DIR)/signoff/tf_tile/ir
CURRENT_TOP_IR ?= $(BUILD_DIR)/signoff/tf_top/ir
CURRENT_TILE_POWER ?= $(BUILD_DIR)/signoff/tf_tile/power/instances.tsv
CURRENT_TOP_POWER ?= $(BUILD_DIR)/signoff/tf_top/power/instances.tsv
CURRENT_TILE_ODB ?= $(TILE_RESULTS)/6_final.odb
CURRENT_TOP_ODB ?= $(TOP_FINAL_RESULTS)/6_final.odb
CURRENT_SELFTEST ?= $(BUILD_DIR)/checks/current_selftest
CURRENT_TILE_ARGS = --odb $(CURRENT_TILE_ODB) --straps Metal5 --power $(CURRENT_TILE_POWER) \
  --parent-ir $(CURRENT_TOP_IR) --parent-power $(CURRENT_TOP_POWER)

.PHONY: check-current-tile check-current-top check-current-selftest check-current-strap-selftest
.PHONY: check-current-drop-selftest

check-current-tile:
	python3 $(PROJECT_DIR)/scripts/current_density.py $(CURRENT_TILE_IR) $(CURRENT_TILE_ARGS)

check-current-top:
	python3 $(PROJECT_DIR)/scripts/current_density.py $(CURRENT_TOP_IR) --odb $(CURRENT_TOP_ODB) \
	  --straps TopMetal2 --power $(CURRENT_TOP_POWER) --block-power tf_tile=$(CURRENT_TILE_POWER)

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
	$(MAKE) --no-print-directory check-current-strap-selftest check-current-drop-selftest

# One instance of the tile draws 20 mW, which puts the Metal5 strap over it
# above its limit.
check-current-strap-selftest:
	rm -rf $(CURRENT_SELFTEST)/strap
	mkdir -p $(CURRENT_SELFTEST)/strap
	awk -F'\t' -v OFS='\t' 'FNR == 2 { $$NF = "0.02"; print $$1 " draws 20 mW" > "/dev/stderr" } { print }' \
	  $(CURRENT_TILE_POWER) > $(CURRENT_SELFTEST)/strap/instances.tsv
	@if python3 $(PROJECT_DIR)/scripts/current_density.py $(CURRENT_TILE_IR) \
	    $(subst $(CURRENT_TILE_POWER),$(CURRENT_SELFTEST)/strap/instances.tsv,$(CURRENT_TILE_ARGS)) \
	    > $(CURRENT_SELFTEST)/strap/check.log 2>&1; then \
	  echo "check-current-strap-selftest: the check passed a 20 mW instance"; exit 1; \
	fi
	@grep -q '^FAIL VDD Metal5 straps' $(CURRENT_SELFTEST)/strap/check.log || \
	  { echo "check-current-strap-selftest: the strap bound did not refuse it"; \
	    cat $(CURRENT_SELFTEST)/strap/check.log; exit 1; }
	@grep -e '^FAIL' -e '^current_density' $(CURRENT_SELFTEST)/strap/check.log
	@echo "check-current-strap-selftest: the overloaded strap was refused"

# A copy of the tile's ir files has one VDD node 40 mV low, which takes the
# sum of both levels' drops over 3%.
check-current-drop-selftest:
	rm -rf $(CURRENT_SELFTEST)/drop
	mkdir -p $(CURRENT_SELFTEST)/drop
	for file in $(CURRENT_TILE_IR)/*.csv $(CURRENT_TILE_IR)/*.log; do ln -s $$file $(CURRENT_SELFTEST)/drop/; done
	rm $(CURRENT_SELFTEST)/drop/VDD.voltage.csv
	awk -F, -v OFS=, 'FNR == 2 { $$NF = sprintf("%.6f", $$NF - 0.040) } { print }' \
	  $(CURRENT_TILE_IR)/VDD.voltage.csv > $(CURRENT_SELFTEST)/drop/VDD.voltage.csv
	@if python3 $(PROJECT_DIR)/scripts/current_density.py $(CURRENT_SELFTEST)/drop $(CURRENT_TILE_ARGS) \
	    > $(CURRENT_SELFTEST)/drop/check.log 2>&1; then \
	  echo "check-current-drop-selftest: the check passed a 40 mV drop"; exit 1; \
	fi
	@grep -q '^FAIL VDD drop' $(CURRENT_SELFTEST)/drop/check.log || \
	  { echo "check-current-drop-selftest: the combined drop did not refuse it"; \
	    cat $(CURRENT_SELFTEST)/drop/check.log; exit 1; }
	@grep -e '^FAIL' -e '^current_density' $(CURRENT_SELFTEST)/drop/check.log
	@echo "check-current-drop-selftest: the combined drop was refused"

# SIGNAL CURRENT DENSITY
# A bound on every signal net of the assembled design from its capacitance
# in sign-off's slow SPEF, against the smallest DC limit of a signal route
# (scripts/signal_em.tcl). The self-test multiplies every current by three,
# which must take the worst nets over the limit.
SIGNAL_EM_SIGNOFF_DIR ?= $(BUILD_DIR)/signoff
# The logs have a folder of their own: make signoff writes each step's output
# to build/checks/STEP.log, which these names must not share.
SIGNAL_EM_LOG ?= $(BUILD_DIR)/checks/signal_em/check.log
SIGNAL_EM = SIGNAL_EM_SIGNOFF_DIR=$(SIGNAL_EM_SIGNOFF_DIR) \
  SIGNAL_EM_TECH_LEF=$(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_tech.lef \
  sta -no_splash -exit $(PROJECT_DIR)/scripts/signal_em.tcl

.PHONY: check-signal-em check-signal-em-selftest

check-signal-em:
	mkdir -p $(dir $(SIGNAL_EM_LOG))
	$(SIGNAL_EM) > $(SIGNAL_EM_LOG) 2>&1 || { cat $(SIGNAL_EM_LOG); exit 1; }
	grep -q '^PASS signal_em: ' $(SIGNAL_EM_LOG) || { cat $(SIGNAL_EM_LOG); exit 1; }
	sed -n '/^limit\|^bound/p;/^worst nets/,$$p' $(SIGNAL_EM_LOG)

check-signal-em-selftest:
	mkdir -p $(dir $(SIGNAL_EM_LOG))
	@if SIGNAL_EM_SCALE=3 $(SIGNAL_EM) > $(SIGNAL_EM_LOG:.log=_selftest.log) 2>&1; then \
	  echo "check-signal-em-selftest: the check passed three times the currents"; exit 1; \
	fi
	@grep -q '^FAIL signal_em: .* [1-9][0-9]* over the limit' $(SIGNAL_EM_LOG:.log=_selftest.log) || \
	  { echo "check-signal-em-selftest: the check failed for another reason"; \
	    cat $(SIGNAL_EM_LOG:.log=_selftest.log); exit 1; }
	@grep '^FAIL' $(SIGNAL_EM_LOG:.log=_selftest.log)
	@echo "check-signal-em-selftest: three times the currents were refused"

# DENSITY
# The kit's density deck on both levels' final GDS, as a report: fill is not
# inserted at either level, so the global minimum densities are not met and
# the target fails only when the deck gives no density table. The report
# lists each layer's density and the rules that fail.
DENSITY_DIR ?= $(BUILD_DIR)/checks/density
DENSITY_THREADS ?= 2
DENSITY_GDS_tf_tile = $(TILE_RESULTS)/6_final.gds
DENSITY_GDS_tf_top = $(TOP_FINAL_RESULTS)/6_final.gds

.PHONY: report-density

report-density:
	rm -rf $(DENSITY_DIR)
	mkdir -p $(DENSITY_DIR)
	for level in tf_tile tf_top; do \
	  gds=$$(case $$level in tf_tile) echo $(DENSITY_GDS_tf_tile);; tf_top) echo $(DENSITY_GDS_tf_top);; esac); \
	  test -f $$gds || { echo "report-density: missing $$gds"; exit 1; }; \
	  $(PYTHON_EXE) $(KIT_DECKS)/../run_drc.py --path=$$gds --topcell=$$level --run_dir=$(DENSITY_DIR)/$$level \
	    --density_only --density_thr=$(DENSITY_THREADS) > $(DENSITY_DIR)/$$level.log 2>&1; \
	  test $$(grep -c 'Density % =' $(DENSITY_DIR)/$$level.log) -ge 10 || \
	    { echo "report-density: no density table for $$level"; tail -n 20 $(DENSITY_DIR)/$$level.log; exit 1; }; \
	  { echo "$$level ($$gds)"; \
	    grep 'Density % =' $(DENSITY_DIR)/$$level.log | sed 's/.*: //'; \
	    grep -h -o "<category>[^<]*</category>" $(DENSITY_DIR)/$$level/*.lyrdb | sed "s/<[^>]*>//g; s/'//g" | sort | uniq -c | \
	      awk '{ printf "%s%s x%s", (NR > 1 ? ", " : "failing rules: "), $$2, $$1 } END { print (NR ? "" : "failing rules: none") }'; \
	    echo; } >> $(DENSITY_DIR)/summary.txt; \
	done
	cat $(DENSITY_DIR)/summary.txt

# STRICT ANTENNAS
# The kit's deck takes a net with a diode anywhere on it as protected, even
# where only a higher metal joins the diode, so the nets across a block's
# edge pass it. The strict copy counts each layer's area until the diode is
# joined and judges every net against the limit without a diode. It is
# built in the build folder and the kit's deck is never changed. One more
# category lists every net at half the limits or more, so that the report
# gives the worst ratios even when no net is over.
PDK_ROOT ?= /opt/pdk
KIT_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
LEVEL ?= tf_tile
ANTENNA_DIR ?= $(BUILD_DIR)/checks/antenna
ANTENNA_THREADS ?= 2
ANTENNA_REPORT_RATIO = 100
ANTENNA_REPORT_VIA_RATIO = 10
ANTENNA_STANDING ?= $(PROJECT_DIR)/scripts/antenna_standing.txt
ANTENNA_GDS_tf_tile = $(TILE_RESULTS)/6_final.gds
ANTENNA_GDS_tf_top = $(TOP_FINAL_RESULTS)/6_final.gds
ANTENNA_GDS ?= $(ANTENNA_GDS_$(LEVEL))
ANTENNA_DECK = $(ANTENNA_DIR)/strict.drc
ANTENNA_DB = $(ANTENNA_DIR)/$(LEVEL).lyrdb
ANTENNA_SELFTEST ?= $(BUILD_DIR)/checks/antenna_selftest
PYTHON_EXE ?= python3

# Nets are named from the database that the GDS was written from, and at
# the top from the tile's too.
ANTENNA_NAMES_tf_tile = --odb $(TILE_RESULTS)/6_final.odb
ANTENNA_NAMES_tf_top = --odb $(TOP_FINAL_RESULTS)/6_final.odb --block tf_tile=$(TILE_RESULTS)/6_final.odb

.PHONY: antenna-strict antenna-strict-selftest

# Each edit must take, or the copy would be the kit's own deck. The copy is
# replaced only when its text changes, so that an edit of this file does
# not start the half-hour run again.
$(ANTENNA_DECK): $(KIT_DECKS)/antenna.drc $(PROJECT_DIR)/scripts/layout.mk
	mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_DECKS)'|" \
	  -e "/^ar_all_layers.forget/i ar_all_layers.selected_if(\"value('sum_m1_tm2') >= $(ANTENNA_REPORT_RATIO) || value('sum_v1_tv2') >= $(ANTENNA_REPORT_VIA_RATIO)\").output('Ratios', 'Nets at half the limits or more')" \
	  $< > $@.new
	grep -q "put('has_diode', 0)" $@.new
	grep -q '{ "d" => diode, var =>' $@.new
	grep -q 'area(d) > 0.16 ? 0 : area(#{var})' $@.new
	grep -q "^script_dir = '$(KIT_DECKS)'" $@.new
	grep -q "output('Ratios'" $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ANTENNA_DB): $(ANTENNA_GDS) $(ANTENNA_DECK)
	test -n "$(ANTENNA_GDS)" -a -f "$(ANTENNA_GDS)" || { echo "antenna-strict: no GDS for LEVEL $(LEVEL)"; exit 1; }
	rm -f $@ $@.new
	/usr/bin/time -f 'klayout took %e s, %M kB' klayout -b -r $(ANTENNA_DECK) -rd input=$(ANTENNA_GDS) \
	  -rd topcell=$(LEVEL) -rd report=$@.new -rd threads=$(ANTENNA_THREADS) > $(ANTENNA_DIR)/$(LEVEL).log 2>&1
	tail -1 $(ANTENNA_DIR)/$(LEVEL).log
	mv $@.new $@

# Nets over the limit fail unless scripts/antenna_standing.txt lists them
# with their ratio and reason.
antenna-strict: $(ANTENNA_DB)
	$(PYTHON_EXE) $(PROJECT_DIR)/scripts/antenna_strict.py $(ANTENNA_DB) --level $(LEVEL) $(ANTENNA_NAMES_$(LEVEL)) \
	  --standing $(ANTENNA_STANDING) --report $(ANTENNA_DIR)/$(LEVEL).txt

# A gate under a long wire must fail, and so must a missing GDS and an
# empty or cut report database.
antenna-strict-selftest:
	rm -rf $(ANTENNA_SELFTEST)
	mkdir -p $(ANTENNA_SELFTEST)
	$(PYTHON_EXE) $(PROJECT_DIR)/tests/cases/antenna_long_wire.py $(ANTENNA_SELFTEST)/long_wire.gds tf_tile
	@if $(MAKE) --no-print-directory antenna-strict LEVEL=tf_tile ANTENNA_GDS=$(ANTENNA_SELFTEST)/long_wire.gds \
	    ANTENNA_DIR=$(ANTENNA_SELFTEST) ANTENNA_THREADS=1 > $(ANTENNA_SELFTEST)/long_wire.log 2>&1; then \
	  echo "antenna-strict-selftest: the long wire passed"; exit 1; \
	fi
	@grep -q '^FAIL .*Ant.b_Metal1' $(ANTENNA_SELFTEST)/tf_tile.txt || \
	  { echo "antenna-strict-selftest: the long wire was not refused for its ratio"; \
	    cat $(ANTENNA_SELFTEST)/long_wire.log; exit 1; }
	@grep -e '^FAIL' -e '^antenna_strict' $(ANTENNA_SELFTEST)/tf_tile.txt
	@if $(MAKE) --no-print-directory antenna-strict LEVEL=tf_tile ANTENNA_GDS=$(ANTENNA_SELFTEST)/missing.gds \
	    ANTENNA_DIR=$(ANTENNA_SELFTEST)/missing > $(ANTENNA_SELFTEST)/missing.log 2>&1; then \
	  echo "antenna-strict-selftest: a missing GDS passed"; exit 1; \
	fi
	@echo "missing GDS: $$(grep -m1 -e 'No rule' -e 'antenna-strict:' $(ANTENNA_SELFTEST)/missing.log)"
	@touch $(ANTENNA_SELFTEST)/empty.lyrdb
	@head -c $$(( $$(stat -c %s $(ANTENNA_SELFTEST)/tf_tile.lyrdb) / 2 )) $(ANTENNA_SELFTEST)/tf_tile.lyrdb \
	  > $(ANTENNA_SELFTEST)/cut.lyrdb
	@for database in empty cut; do \
	  if $(PYTHON_EXE) $(PROJECT_DIR)/scripts/antenna_strict.py $(ANTENNA_SELFTEST)/$$database.lyrdb --level tf_tile \
	      $(ANTENNA_NAMES_tf_tile) --standing $(ANTENNA_STANDING) --report $(ANTENNA_SELFTEST)/$$database.txt \
	      > $(ANTENNA_SELFTEST)/$$database.log 2>&1; then \
	    echo "antenna-strict-selftest: the $$database report database passed"; exit 1; \
	  fi; \
	  echo "$$database report database: $$(grep -m1 '^ERROR' $(ANTENNA_SELFTEST)/$$database.log)"; \
	done
	@echo "antenna-strict-selftest: every bad input was refused"
