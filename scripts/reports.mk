# REPORTS
# The clock tree report takes its inputs as flat timing does (FLAT_*), the
# scan and gating reports the sign-off netlists or REPORT_TILE_NETLIST and
# REPORT_TOP_NETLIST, the size report the flow's databases, and the power
# report sign-off's power tables and databases (POWER_SIGNOFF_DIR).
REPORTS_DIR ?= $(BUILD_DIR)/reports
REPORT_TIMEOUT ?= 3600
REPORT_STA = timeout $(REPORT_TIMEOUT) sta -no_splash -threads 1 -exit
REPORT_LEVELS = tf_tile tf_top
REPORT_SCRIPTS = $(PROJECT_DIR)/scripts/reports

.PHONY: reports reports-selftest
.PHONY: report-clock-tree report-scan report-gating report-size report-power
.PHONY: report-clock-tree-selftest report-scan-selftest report-gating-selftest report-size-selftest \
  report-power-selftest

reports: report-clock-tree report-scan report-gating report-size report-power

reports-selftest: report-clock-tree-selftest report-scan-selftest report-gating-selftest report-size-selftest \
  report-power-selftest

# A run passes when its log ends in its own result line. $(1) script,
# $(2) folder, $(3) log name, $(4) result prefix, $(5) environment.
define report_run
$(5) $(REPORT_STA) $(REPORT_SCRIPTS)/$(1) > $(2)/$(3).log 2>&1 || \
  { tail -n 20 $(2)/$(3).log; echo "$(1): failed, see $(2)/$(3).log"; exit 1; }; \
tail -n 1 $(2)/$(3).log | grep -q "^$(4): " || \
  { tail -n 20 $(2)/$(3).log; echo "$(1): no result line in $(2)/$(3).log"; exit 1; }
endef

# A self-test case must fail, and with the message given.
define report_refused
if $(1) > $(2) 2>&1; then \
  tail -n 20 $(2); echo "$@: the bad input was accepted"; exit 1; \
fi; \
grep -q $(3) $(2) || { tail -n 20 $(2); echo "$@: failed for another reason"; exit 1; }; \
grep -m 1 $(3) $(2)
endef

# CLOCK TREE
CLOCK_TREE_DIR = $(REPORTS_DIR)/clock_tree

report-clock-tree:
	rm -rf $(CLOCK_TREE_DIR)
	mkdir -p $(CLOCK_TREE_DIR)
	for corner in slow fast; do \
	  $(call report_run,clock_tree.tcl,$(CLOCK_TREE_DIR),$$corner,clock_tree $$corner,FLAT_CORNER=$$corner); \
	done
	for corner in slow fast; do \
	  sed -n '/^Clock arrival/,/^$$/p' $(CLOCK_TREE_DIR)/$$corner.log; \
	  tail -n 1 $(CLOCK_TREE_DIR)/$$corner.log; echo; \
	done > $(CLOCK_TREE_DIR)/clock_tree.txt
	cat $(CLOCK_TREE_DIR)/clock_tree.txt

# The top's clock gates are cut out of the timing graph, so the registers
# behind them have no arrival.
CLOCK_TREE_SELFTEST = $(REPORTS_DIR)/selftest/clock_tree

report-clock-tree-selftest:
	rm -rf $(CLOCK_TREE_SELFTEST)
	mkdir -p $(CLOCK_TREE_SELFTEST)
	printf 'source %s\nset_disable_timing [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp*"]\n' \
	  $(PROJECT_DIR)/constraints/tf_top_func.sdc > $(CLOCK_TREE_SELFTEST)/gates_cut.sdc
	@$(call report_refused,FLAT_CORNER=slow FLAT_SDC=$(CLOCK_TREE_SELFTEST)/gates_cut.sdc $(REPORT_STA) $(REPORT_SCRIPTS)/clock_tree.tcl,$(CLOCK_TREE_SELFTEST)/gates_cut.log,'^Error: .*has no clock arrival')
	@echo "$@: the cut clock was refused"

# SCAN CHAINS
SCAN_REPORT_DIR = $(REPORTS_DIR)/scan

report-scan:
	rm -rf $(SCAN_REPORT_DIR)
	mkdir -p $(SCAN_REPORT_DIR)
	for level in $(REPORT_LEVELS); do \
	  $(call report_run,scan_chains.tcl,$(SCAN_REPORT_DIR),$$level,scan_chains $$level,REPORT_LEVEL=$$level); \
	done
	for level in $(REPORT_LEVELS); do \
	  sed -n '/^Scan chains of/,$$p' $(SCAN_REPORT_DIR)/$$level.log; echo; \
	done > $(SCAN_REPORT_DIR)/scan.txt
	cat $(SCAN_REPORT_DIR)/scan.txt

# One tile flop is bypassed, and it has no listed reason.
SCAN_REPORT_SELFTEST = $(REPORTS_DIR)/selftest/scan
REPORT_TILE_SOURCE = $(or $(REPORT_TILE_NETLIST),$(BUILD_DIR)/signoff/tf_tile/layout/final.v)

report-scan-selftest:
	rm -rf $(SCAN_REPORT_SELFTEST)
	mkdir -p $(SCAN_REPORT_SELFTEST)
	python3 $(REPORT_SCRIPTS)/scan_bypass.py $(REPORT_TILE_SOURCE) $(SCAN_REPORT_SELFTEST)/bypass.v
	@$(call report_refused,REPORT_LEVEL=tf_tile REPORT_TILE_NETLIST=$(SCAN_REPORT_SELFTEST)/bypass.v $(REPORT_STA) $(REPORT_SCRIPTS)/scan_chains.tcl,$(SCAN_REPORT_SELFTEST)/bypass.log,'is on no chain and has no reason')
	@echo "$@: the bypassed flop was refused"

# CLOCK GATING
GATING_REPORT_DIR = $(REPORTS_DIR)/gating

report-gating:
	rm -rf $(GATING_REPORT_DIR)
	mkdir -p $(GATING_REPORT_DIR)
	for level in $(REPORT_LEVELS); do \
	  $(call report_run,clock_gating.tcl,$(GATING_REPORT_DIR),$$level,clock_gating $$level,REPORT_LEVEL=$$level); \
	done
	for level in $(REPORT_LEVELS); do \
	  sed -n '/^Registers behind a clock gate/,$$p' $(GATING_REPORT_DIR)/$$level.log; echo; \
	done > $(GATING_REPORT_DIR)/gating.txt
	cat $(GATING_REPORT_DIR)/gating.txt

# A leaf buffer of the tile's clock tree becomes an XOR gate.
GATING_REPORT_SELFTEST = $(REPORTS_DIR)/selftest/gating

report-gating-selftest:
	rm -rf $(GATING_REPORT_SELFTEST)
	mkdir -p $(GATING_REPORT_SELFTEST)
	sed '0,/^ sg13g2_buf_16 clkbuf_leaf_/s// sg13g2_xor2_1 clkbuf_leaf_/' $(REPORT_TILE_SOURCE) \
	  > $(GATING_REPORT_SELFTEST)/xor.v
	test "$$(grep -c '^ sg13g2_xor2_1 clkbuf_leaf_' $(GATING_REPORT_SELFTEST)/xor.v)" -eq 1
	@$(call report_refused,REPORT_LEVEL=tf_tile REPORT_TILE_NETLIST=$(GATING_REPORT_SELFTEST)/xor.v $(REPORT_STA) $(REPORT_SCRIPTS)/clock_gating.tcl,$(GATING_REPORT_SELFTEST)/xor.log,'is clocked through .*sg13g2_xor2_1')
	@echo "$@: the clock through logic was refused"

# SIZE
# Each database is dumped once, and cell_kinds.py sorts the cells by the
# step that made them. The first stage of a level must be its synthesis.
SIZE_REPORT_DIR = $(REPORTS_DIR)/size
SIZE_LIBERTY ?= $(FLOW_HOME)/platforms/$(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SIZE_STAGES_tf_tile ?= synth=base/1_synth floorplan=base/2_floorplan place=base/3_place cts=base/4_cts route=base/6_final
SIZE_STAGES_tf_top ?= synth=base/1_synth floorplan=base/2_floorplan place=base/3_place cts=base/4_cts \
  route=base/6_final eco=eco/6_final
SIZE_DUMP = timeout $(REPORT_TIMEOUT) openroad -no_splash -threads 1 -exit $(REPORT_SCRIPTS)/cell_dump.tcl
size_label = $(firstword $(subst =, ,$(1)))

# $(1) level. One dump for each stage, then the tables.
define size_level
$(foreach stage,$(SIZE_STAGES_$(1)),
	DUMP_ODB=$(BUILD_DIR)/flow/$(1)/results/$(PLATFORM)/$(1)/$(lastword $(subst =, ,$(stage))).odb \
	  DUMP_LIBERTY=$(SIZE_LIBERTY) DUMP_OUT=$(SIZE_REPORT_DIR)/$(1)_$(call size_label,$(stage)).tsv \
	  $(SIZE_DUMP) > $(SIZE_REPORT_DIR)/$(1)_$(call size_label,$(stage)).log 2>&1 || \
	  { tail -n 5 $(SIZE_REPORT_DIR)/$(1)_$(call size_label,$(stage)).log; exit 1; })
	python3 $(REPORT_SCRIPTS)/cell_kinds.py --level $(1) \
	  $(foreach stage,$(SIZE_STAGES_$(1)),$(call size_label,$(stage))=$(SIZE_REPORT_DIR)/$(1)_$(call size_label,$(stage)).tsv) \
	  > $(SIZE_REPORT_DIR)/$(1).txt || { cat $(SIZE_REPORT_DIR)/$(1).txt; exit 1; }
endef

report-size:
	rm -rf $(SIZE_REPORT_DIR)
	mkdir -p $(SIZE_REPORT_DIR)
	$(call size_level,tf_tile)
	$(call size_level,tf_top)
	cat $(SIZE_REPORT_DIR)/tf_tile.txt $(SIZE_REPORT_DIR)/tf_top.txt > $(SIZE_REPORT_DIR)/size.txt
	cat $(SIZE_REPORT_DIR)/size.txt

# A cell with a name that no step of the flow gives, and a cut line.
SIZE_REPORT_SELFTEST = $(REPORTS_DIR)/selftest/size
SIZE_KINDS_SELFTEST = python3 $(REPORT_SCRIPTS)/cell_kinds.py --level tf_tile synth=$(SIZE_REPORT_SELFTEST)/synth.tsv

report-size-selftest:
	rm -rf $(SIZE_REPORT_SELFTEST)
	mkdir -p $(SIZE_REPORT_SELFTEST)
	DUMP_ODB=$(BUILD_DIR)/flow/tf_tile/results/$(PLATFORM)/tf_tile/base/1_synth.odb DUMP_LIBERTY=$(SIZE_LIBERTY) \
	  DUMP_OUT=$(SIZE_REPORT_SELFTEST)/synth.tsv $(SIZE_DUMP) > $(SIZE_REPORT_SELFTEST)/dump.log 2>&1
	{ cat $(SIZE_REPORT_SELFTEST)/synth.tsv; printf 'stray_cell\tsg13g2_buf_1\tCORE\t1\n'; } > $(SIZE_REPORT_SELFTEST)/stray.tsv
	{ cat $(SIZE_REPORT_SELFTEST)/synth.tsv; printf 'cut_line\tsg13g2_buf_1\n'; } > $(SIZE_REPORT_SELFTEST)/cut.tsv
	@$(call report_refused,$(SIZE_KINDS_SELFTEST) final=$(SIZE_REPORT_SELFTEST)/stray.tsv,$(SIZE_REPORT_SELFTEST)/stray.log,'match no kind.*final: stray_cell')
	@$(call report_refused,$(SIZE_KINDS_SELFTEST) final=$(SIZE_REPORT_SELFTEST)/cut.tsv,$(SIZE_REPORT_SELFTEST)/cut.log,'unparsed line')
	@echo "$@: the stray cell and the cut line were refused"

# POWER
# The cells of each sign-off database are sorted by their place on the clock
# network, and power_table.py splits sign-off's power table by them. The
# top's tiles count with the tile's own run, as in sign-off.
POWER_REPORT_DIR = $(REPORTS_DIR)/power
POWER_SIGNOFF_DIR ?= $(BUILD_DIR)/signoff
POWER_LIBERTY ?= $(FLOW_HOME)/platforms/$(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_DUMP = timeout $(REPORT_TIMEOUT) openroad -no_splash -threads 1 -exit $(REPORT_SCRIPTS)/power_classes.tcl
POWER_TABLE = timeout $(REPORT_TIMEOUT) python3 $(REPORT_SCRIPTS)/power_table.py

# $(1) level, $(2) folder for the dump and the log.
define power_level
POWER_ODB=$(POWER_SIGNOFF_DIR)/$(1)/layout/final.odb POWER_LIBERTY=$(POWER_LIBERTY) \
  POWER_OUT=$(2)/$(1)_cells.tsv $(POWER_DUMP) > $(2)/$(1).log 2>&1 && \
$(POWER_TABLE) --level $(1) --table $(POWER_SIGNOFF_DIR)/$(1)/power/instances.tsv --dump $(2)/$(1)_cells.tsv \
  --report $(POWER_SIGNOFF_DIR)/$(1)/report.json --tile-report $(POWER_SIGNOFF_DIR)/tf_tile/report.json \
  >> $(2)/$(1).log 2>&1 || \
  { tail -n 20 $(2)/$(1).log; echo "report_power $(1): failed, see $(2)/$(1).log"; exit 1; }; \
tail -n 1 $(2)/$(1).log | grep -q "^report_power $(1): " || \
  { tail -n 20 $(2)/$(1).log; echo "report_power $(1): no result line in $(2)/$(1).log"; exit 1; }
endef

report-power:
	rm -rf $(POWER_REPORT_DIR)
	mkdir -p $(POWER_REPORT_DIR)
	for level in $(REPORT_LEVELS); do \
	  $(call power_level,$${level},$(POWER_REPORT_DIR)); \
	  sed -n '/^Power of/,$$p' $(POWER_REPORT_DIR)/$$level.log > $(POWER_REPORT_DIR)/$$level.txt; \
	done
	for level in $(REPORT_LEVELS); do cat $(POWER_REPORT_DIR)/$$level.txt; echo; done

# Copies of the tile's table with a cut line, a text field, a negative
# value, a dropped row and a missing column.
POWER_SELFTEST = $(REPORTS_DIR)/selftest/power
POWER_SELFTEST_TABLE = $(POWER_SIGNOFF_DIR)/tf_tile/power/instances.tsv
POWER_TABLE_SELFTEST = $(POWER_TABLE) --level tf_tile --dump $(POWER_SELFTEST)/tf_tile_cells.tsv \
  --report $(POWER_SIGNOFF_DIR)/tf_tile/report.json --table

report-power-selftest:
	rm -rf $(POWER_SELFTEST)
	mkdir -p $(POWER_SELFTEST)
	POWER_ODB=$(POWER_SIGNOFF_DIR)/tf_tile/layout/final.odb POWER_LIBERTY=$(POWER_LIBERTY) \
	  POWER_OUT=$(POWER_SELFTEST)/tf_tile_cells.tsv $(POWER_DUMP) > $(POWER_SELFTEST)/dump.log 2>&1 || \
	  { tail -n 5 $(POWER_SELFTEST)/dump.log; exit 1; }
	awk -F'\t' -v OFS='\t' 'NR == 3 { NF = 3 } 1' $(POWER_SELFTEST_TABLE) > $(POWER_SELFTEST)/cut.tsv
	awk -F'\t' -v OFS='\t' 'NR == 4 { $$4 = "n/a" } 1' $(POWER_SELFTEST_TABLE) > $(POWER_SELFTEST)/text.tsv
	awk -F'\t' -v OFS='\t' 'NR == 5 { $$5 = "-1e-9" } 1' $(POWER_SELFTEST_TABLE) > $(POWER_SELFTEST)/negative.tsv
	awk 'NR != 2' $(POWER_SELFTEST_TABLE) > $(POWER_SELFTEST)/dropped.tsv
	cut -f 1-4,6 $(POWER_SELFTEST_TABLE) > $(POWER_SELFTEST)/column.tsv
	@$(call report_refused,$(POWER_TABLE_SELFTEST) $(POWER_SELFTEST)/cut.tsv,$(POWER_SELFTEST)/cut.log,'^FAIL .*line 3: unparsed line')
	@$(call report_refused,$(POWER_TABLE_SELFTEST) $(POWER_SELFTEST)/text.tsv,$(POWER_SELFTEST)/text.log,"^FAIL .*line 4: switching_w 'n/a' is not a number")
	@$(call report_refused,$(POWER_TABLE_SELFTEST) $(POWER_SELFTEST)/negative.tsv,$(POWER_SELFTEST)/negative.log,'^FAIL .*line 5: leakage_w -1e-9 is negative')
	@$(call report_refused,$(POWER_TABLE_SELFTEST) $(POWER_SELFTEST)/dropped.tsv,$(POWER_SELFTEST)/dropped.log,'^FAIL .*is in the database but not in the table')
	@$(call report_refused,$(POWER_TABLE_SELFTEST) $(POWER_SELFTEST)/column.tsv,$(POWER_SELFTEST)/column.log,"^FAIL .*missing \['leakage_w'\]")
	@echo "$@: the cut line, the text field, the negative value, the dropped row and the missing column were refused"
