# FLAT TIMING
FLAT_DIR = $(BUILD_DIR)/checks/flat_timing
FLAT_MODES = func shift mbist
FLAT_CORNERS = slow fast
FLAT_RUNS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
FLAT_THREADS ?= 1
FLAT_TIMEOUT ?= 3600
FLAT_STA = timeout $(FLAT_TIMEOUT) sta -no_splash -threads $(FLAT_THREADS) -exit $(PROJECT_DIR)/scripts/flat_timing.tcl

# One sta session for each mode and corner, in the folder $(1), with the
# environment $(2). A run that stops leaves its log without a result line.
define flat_runs
for run in $(FLAT_RUNS); do \
  echo "flat timing $$run"; \
  $(2) FLAT_MODE=$${run%_*} FLAT_CORNER=$${run#*_} $(FLAT_STA) > $(1)/$$run.log 2>&1; \
  tail -n 1 $(1)/$$run.log; \
done
endef

# A run passes when it ends in its result line with no negative slack. A run
# without parasitics ends in a longer line and never passes.
define flat_summary
{ \
  printf '%-6s %-6s %10s %12s %6s %10s %12s %6s  %s\n' mode corner "setup WNS" "setup TNS" count "hold WNS" "hold TNS" count result; \
  for run in $(FLAT_RUNS); do \
    awk -v mode=$${run%_*} -v corner=$${run#*_} ' \
      /^setup / && !setup_seen++ { setup = $$2; setup_tns = $$3; setup_count = $$4 } \
      /^hold / && !hold_seen++ { hold = $$2; hold_tns = $$3; hold_count = $$4 } \
      $$0 ~ "^flat_timing " mode " " corner ": setup WNS [^ ]+ hold WNS [^ ]+$$" { finished = 1; setup = $$6; hold = $$9 } \
      $$0 ~ "^flat_timing " mode " " corner ": setup WNS [^ ]+ hold WNS [^ ]+ [(]no parasitics" { finished = 2; setup = $$6; hold = $$9 } \
      END { \
        result = "failed, see the log"; \
        if (finished == 1 && setup != "none" && hold != "none") result = (setup < 0 || hold < 0) ? "violated" : "met"; \
        if (finished == 2) result = "no parasitics, not a check"; \
        if (!finished) { setup = hold = setup_tns = hold_tns = setup_count = hold_count = "-" } \
        printf "%-6s %-6s %10s %12s %6s %10s %12s %6s  %s\n", mode, corner, setup, setup_tns, setup_count, hold, hold_tns, hold_count, result \
      }' $(1)/$$run.log; \
  done; \
  echo; \
  echo "Select loop worst setup slack"; \
  printf '%-18s %-6s %-6s %10s\n' instance corner mode "slack (ns)"; \
  for run in $(FLAT_RUNS); do \
    awk '/^Select loop worst setup slack/ { table = 1; getline; next } /^$$/ { table = 0 } table { printf "%-18s %-6s %-6s %10s\n", $$1, $$2, $$3, $$5 }' $(1)/$$run.log; \
  done; \
  echo; \
  echo "Worst paths by group"; \
  printf '%-24s %-6s %-6s %10s %10s\n' group corner mode "setup (ns)" "hold (ns)"; \
  for run in $(FLAT_RUNS); do \
    awk '/^Worst paths by group/ { table = 1; getline; next } /^$$/ { table = 0 } table { line = $$0; printf "%-24s %-6s %-6s %10s %10s\n", substr(line, 1, 24), $$(NF-4), $$(NF-3), $$(NF-2), $$(NF-1) }' $(1)/$$run.log; \
  done; \
} > $(1)/summary.txt
endef

.PHONY: flat-timing flat-timing-selftest flat-timing-placed

flat-timing:
	rm -rf $(FLAT_DIR)
	mkdir -p $(FLAT_DIR)
	$(call flat_runs,$(FLAT_DIR),FLAT_NO_SPEF=)
	$(call flat_summary,$(FLAT_DIR))
	cat $(FLAT_DIR)/summary.txt
	test $$(grep -c ' met$$' $(FLAT_DIR)/summary.txt) -eq $(words $(FLAT_RUNS))

# CROSSTALK BOUND
# A first-order bound on coupling, not a check with a limit: flat timing of
# every mode and corner in which each late path (setup's data and launch
# clock, hold's capture clock) sees every coupling capacitance of both
# levels twice over, as if each neighbour switched against it, and each
# early path (hold's data and launch clock, setup's capture clock) sees none,
# as if each neighbour switched with it. The common part of the clock paths
# is credited as in sign-off. The late SPEFs are copies of sign-off's with
# the coupling capacitances doubled, since the timer takes a factor above 1
# as 1. The target fails only when a run does not finish or a copy has no
# coupling to double.
XTALK_DIR = $(BUILD_DIR)/checks/crosstalk_bound
XTALK_SIGNOFF = $(XTALK_DIR)/signoff_cc2
XTALK_SPEFS = tf_top/parasitics/slow_1p08V_125C tf_top/parasitics/fast_1p32V_m40C \
  tf_tile/parasitics/slow_1p08V_125C tf_tile/parasitics/fast_1p32V_m40C

.PHONY: report-crosstalk-bound

report-crosstalk-bound:
	rm -rf $(XTALK_DIR)
	mkdir -p $(XTALK_SIGNOFF)/tf_top/parasitics $(XTALK_SIGNOFF)/tf_tile/parasitics
	ln -s $(BUILD_DIR)/signoff/tf_top/layout $(XTALK_SIGNOFF)/tf_top/layout
	ln -s $(BUILD_DIR)/signoff/tf_tile/layout $(XTALK_SIGNOFF)/tf_tile/layout
	for spef in $(XTALK_SPEFS); do \
	  awk '/^\*CAP/ { cap = 1; print; next } /^\*(RES|END)/ { cap = 0 } \
	    cap && NF == 4 { $$4 = sprintf("%.9g", 2 * $$4); doubled++ } { print } \
	    END { print "doubled " doubled > "/dev/stderr"; if (!doubled) exit 1 }' \
	    $(BUILD_DIR)/signoff/$$spef.spef > $(XTALK_SIGNOFF)/$$spef.spef || exit 1; \
	done
	$(call flat_runs,$(XTALK_DIR),FLAT_NO_SPEF= FLAT_SIGNOFF_DIR=$(XTALK_SIGNOFF) FLAT_EARLY_SIGNOFF_DIR=$(BUILD_DIR)/signoff)
	$(call flat_summary,$(XTALK_DIR))
	rm -f $(XTALK_SIGNOFF)/*/parasitics/*.spef
	cat $(XTALK_DIR)/summary.txt
	test $$(grep -c -e ' met$$' -e ' violated$$' $(XTALK_DIR)/summary.txt) -eq $(words $(FLAT_RUNS))

# SELF-TEST
# Both cases must stop for their own reason. The second reads the netlists
# with or without parasitics as FLAT_NO_SPEF says, so that it also runs
# before sign-off.
FLAT_SELFTEST_DIR = $(FLAT_DIR)/selftest

flat-timing-selftest:
	rm -rf $(FLAT_SELFTEST_DIR)
	mkdir -p $(FLAT_SELFTEST_DIR)
	@echo "flat-timing-selftest: the top's SPEF is missing"
	@if FLAT_MODE=func FLAT_CORNER=slow FLAT_NO_SPEF= FLAT_TOP_SPEF=$(FLAT_SELFTEST_DIR)/missing.spef $(FLAT_STA) \
	    > $(FLAT_SELFTEST_DIR)/missing_spef.log 2>&1; then \
	  echo "flat-timing-selftest: the script passed without the top's SPEF"; exit 1; \
	fi
	@test "$$(grep -c '^Error: missing file' $(FLAT_SELFTEST_DIR)/missing_spef.log)" -eq 1 && \
	  grep '^Error: missing file $(FLAT_SELFTEST_DIR)/missing.spef$$' $(FLAT_SELFTEST_DIR)/missing_spef.log || \
	  { echo "flat-timing-selftest: the script failed for another reason"; \
	    tail -n 20 $(FLAT_SELFTEST_DIR)/missing_spef.log; exit 1; }
	@echo "flat-timing-selftest: the SDC names a port that does not exist"
	printf 'source %s\nset_input_delay 1.0 -clock clk [get_ports no_such_port]\n' \
	  $(PROJECT_DIR)/constraints/tf_top_func.sdc > $(FLAT_SELFTEST_DIR)/unmatched.sdc
	@if FLAT_MODE=func FLAT_CORNER=slow FLAT_SDC=$(FLAT_SELFTEST_DIR)/unmatched.sdc $(FLAT_STA) \
	    > $(FLAT_SELFTEST_DIR)/unmatched_sdc.log 2>&1; then \
	  echo "flat-timing-selftest: the script passed an SDC that names no object"; exit 1; \
	fi
	@grep "^Error: flat_timing func slow: constraints .*no_such_port" $(FLAT_SELFTEST_DIR)/unmatched_sdc.log || \
	  { echo "flat-timing-selftest: the script failed for another reason"; \
	    tail -n 20 $(FLAT_SELFTEST_DIR)/unmatched_sdc.log; exit 1; }
	@echo "flat-timing-selftest: both bad inputs were refused"

# PLACED NETLISTS
# Before sign-off the script can be tried on netlists written from the placed
# databases, without parasitics and with ideal clocks. These runs are not
# the check.
FLAT_PLACED_DIR = $(BUILD_DIR)/checks/flat_timing_placed
FLAT_TILE_ODB ?= $(BUILD_DIR)/flow/tf_tile/results/$(PLATFORM)/tf_tile/base/3_place.odb
FLAT_TOP_ODB ?= $(BUILD_DIR)/flow/tf_top/results/$(PLATFORM)/tf_top/base/3_place.odb

# Cells without signal pins (fill and decap) are left out, as in sign-off.
define FLAT_EXPORT_TCL
read_db $$::env(FLAT_ODB)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$$lib getMasters] {
    set signals 0
    foreach pin [$$master getMTerms] {
      incr signals [expr {[$$pin getSigType] ni {POWER GROUND}}]
    }
    if {!$$signals} {
      lappend physical [$$master getName]
    }
  }
}
write_verilog -remove_cells $$physical $$::env(FLAT_NETLIST)
endef
export FLAT_EXPORT_TCL

flat-timing-placed:
	rm -rf $(FLAT_PLACED_DIR)
	mkdir -p $(FLAT_PLACED_DIR)
	printf '%s\n' "$$FLAT_EXPORT_TCL" > $(FLAT_PLACED_DIR)/export.tcl
	FLAT_ODB=$(FLAT_TILE_ODB) FLAT_NETLIST=$(FLAT_PLACED_DIR)/tf_tile.v \
	  openroad -no_splash -threads 1 -exit $(FLAT_PLACED_DIR)/export.tcl > $(FLAT_PLACED_DIR)/export_tile.log 2>&1
	FLAT_ODB=$(FLAT_TOP_ODB) FLAT_NETLIST=$(FLAT_PLACED_DIR)/tf_top.v \
	  openroad -no_splash -threads 1 -exit $(FLAT_PLACED_DIR)/export.tcl > $(FLAT_PLACED_DIR)/export_top.log 2>&1
	$(call flat_runs,$(FLAT_PLACED_DIR),FLAT_NO_SPEF=1 FLAT_TILE_NETLIST=$(FLAT_PLACED_DIR)/tf_tile.v FLAT_TOP_NETLIST=$(FLAT_PLACED_DIR)/tf_top.v)
	$(call flat_summary,$(FLAT_PLACED_DIR))
	cat $(FLAT_PLACED_DIR)/summary.txt
