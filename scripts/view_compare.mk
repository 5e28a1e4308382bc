# VIEW AGAINST FLAT
VIEW_COMPARE_DIR = $(BUILD_DIR)/checks/view_compare
VIEW_COMPARE_CORNERS = slow fast
VIEW_MODE = $(or $(FLAT_MODE),func)
VIEW_TILE_LIB_DIR ?= $(BUILD_DIR)/flow/tf_tile/results/$(PLATFORM)/tf_tile/base
VIEW_SIGNOFF_REPORT ?= $(BUILD_DIR)/signoff/tf_top/report.json
VIEW_THREADS ?= 1
VIEW_TIMEOUT ?= 3600
VIEW_STA = timeout $(VIEW_TIMEOUT) sta -no_splash -threads $(VIEW_THREADS) -exit $(PROJECT_DIR)/scripts/view_compare.tcl

# Two sta sessions for each corner in the folder $(1), one timing the tiles
# by their view and one flat, on the views in $(2). A session that stops
# stops the target.
define view_sessions
for corner in $(VIEW_COMPARE_CORNERS); do \
  for way in view flat; do \
    echo "view compare $$way $$corner"; \
    VIEW_WAY=$$way VIEW_CORNER=$$corner FLAT_MODE=$(VIEW_MODE) VIEW_TILE_LIB_DIR=$(2) \
      VIEW_OUTPUT=$(1)/$${way}_$$corner.tsv $(VIEW_STA) > $(1)/$${way}_$$corner.log 2>&1 || \
      { tail -n 5 $(1)/$${way}_$$corner.log; exit 1; }; \
    tail -n 1 $(1)/$${way}_$$corner.log; \
  done; \
done
endef

VIEW_COMPARE_PY = python3 $(PROJECT_DIR)/scripts/view_compare.py --mode $(VIEW_MODE) \
  --signoff-report $(VIEW_SIGNOFF_REPORT)

.PHONY: view-compare view-compare-causes view-compare-selftest

view-compare:
	rm -rf $(VIEW_COMPARE_DIR)
	mkdir -p $(VIEW_COMPARE_DIR)
	$(call view_sessions,$(VIEW_COMPARE_DIR),$(VIEW_TILE_LIB_DIR))
	$(VIEW_COMPARE_PY) $(VIEW_COMPARE_DIR) --corners $(VIEW_COMPARE_CORNERS) \
	  --view-dir $(VIEW_TILE_LIB_DIR) --output $(VIEW_COMPARE_DIR)/table.txt

# CAUSES
# Tile sessions take each difference apart. They read the view sessions'
# slews at the tile pins, so they follow a view-compare run.
VIEW_CAUSES_DIR = $(VIEW_COMPARE_DIR)/causes
VIEW_TILE_SPEF ?= $(VIEW_TILE_LIB_DIR)/6_abstract.spef
VIEW_EXAMPLES ?= g_tile[0].u_tile/ctx_data[278]

# Session $(1) of corner $(2) with the knobs $(3), the tile SPEF $(4) and
# the slews of instance $(5).
define view_tile_session
VIEW_WAY=tile VIEW_CORNER=$(2) FLAT_MODE=$(VIEW_MODE) VIEW_TILE_KNOBS="$(3)" VIEW_TILE_SPEF=$(4) \
  VIEW_SLEWS=$(VIEW_COMPARE_DIR)/view_$(2).tsv VIEW_INSTANCE="g_tile[$(5)].u_tile" \
  VIEW_OUTPUT=$(VIEW_CAUSES_DIR)/tile_$(2)_$(1).tsv $(VIEW_STA) > $(VIEW_CAUSES_DIR)/tile_$(2)_$(1).log 2>&1 || \
  { tail -n 5 $(VIEW_CAUSES_DIR)/tile_$(2)_$(1).log; exit 1; }
endef

view-compare-causes:
	rm -rf $(VIEW_CAUSES_DIR)
	mkdir -p $(VIEW_CAUSES_DIR)
	for corner in $(VIEW_COMPARE_CORNERS); do \
	  case $$corner in slow) cells=slow_1p08V_125C;; fast) cells=fast_1p32V_m40C;; esac; \
	  signoff_spef=$(BUILD_DIR)/signoff/tf_tile/parasitics/$$cells.spef; \
	  echo "view compare causes $$corner"; \
	  $(call view_tile_session,base,$${corner},,$(VIEW_TILE_SPEF),0); \
	  $(call view_tile_session,derate,$${corner},derate,$(VIEW_TILE_SPEF),0); \
	  for index in 0 1 2 3; do \
	    $(call view_tile_session,clock_slew_$${index},$${corner},derate clock_slew,$(VIEW_TILE_SPEF),$${index}); \
	    $(call view_tile_session,data_slew_$${index},$${corner},derate clock_slew data_slew,$(VIEW_TILE_SPEF),$${index}); \
	    $(call view_tile_session,spef_$${index},$${corner},derate clock_slew data_slew,$${signoff_spef},$${index}); \
	    $(call view_tile_session,out_clock_slew_$${index},$${corner},clock_slew,$(VIEW_TILE_SPEF),$${index}); \
	    $(call view_tile_session,out_spef_$${index},$${corner},clock_slew,$${signoff_spef},$${index}); \
	  done; \
	done
	$(VIEW_COMPARE_PY) $(VIEW_COMPARE_DIR) --corners $(VIEW_COMPARE_CORNERS) \
	  --view-dir $(VIEW_TILE_LIB_DIR) --causes $(VIEW_CAUSES_DIR) --examples $(foreach pin,$(VIEW_EXAMPLES),'$(pin)') \
	  --output $(VIEW_COMPARE_DIR)/causes.txt

# SELF-TEST
# The first case has no fast view and must stop. The second takes 0.5 ns
# off one hold arc of the fast view, so that its pin must show as the worst
# input hold difference of every tile, and the tile sessions must no longer
# give that view back. It reuses the flat session of the last view-compare
# run and the tile sessions of the last view-compare-causes run.
VIEW_SELFTEST_DIR = $(BUILD_DIR)/checks/view_compare_selftest
VIEW_ALTERED_PIN = ctx_data[278]

define VIEW_ALTER_AWK
index($$0, "pin(\"" port "\")") { pin = 1 }
index($$0, "pin(\"") && !index($$0, "pin(\"" port "\")") { pin = 0 }
/timing\(\)/ { hold = 0 }
pin && /timing_type : hold_rising/ { hold = 1 }
pin && hold && /values\("/ {
  split($$0, parts, "\"")
  $$0 = parts[1] "\"" sprintf("%.5f", parts[2] - 0.5) "\"" parts[3]
  altered++
}
{ print }
END { if (altered != 2) exit 1 }
endef
export VIEW_ALTER_AWK

view-compare-selftest:
	rm -rf $(VIEW_SELFTEST_DIR)
	mkdir -p $(VIEW_SELFTEST_DIR)/missing $(VIEW_SELFTEST_DIR)/altered
	@echo "view-compare-selftest: the fast view is missing"
	@if VIEW_WAY=view VIEW_CORNER=fast VIEW_TILE_LIB_DIR=$(VIEW_SELFTEST_DIR)/missing \
	    VIEW_OUTPUT=$(VIEW_SELFTEST_DIR)/missing/view_fast.tsv $(VIEW_STA) > $(VIEW_SELFTEST_DIR)/missing.log 2>&1; then \
	  echo "view-compare-selftest: the session ran without the fast view"; exit 1; \
	fi
	@grep '^Error: missing file $(VIEW_SELFTEST_DIR)/missing/tf_tile_fast.lib$$' $(VIEW_SELFTEST_DIR)/missing.log || \
	  { echo "view-compare-selftest: the session failed for another reason"; \
	    tail -n 20 $(VIEW_SELFTEST_DIR)/missing.log; exit 1; }
	@echo "view-compare-selftest: one hold arc of the fast view is 0.5 ns short"
	awk -v port='$(VIEW_ALTERED_PIN)' "$$VIEW_ALTER_AWK" $(VIEW_TILE_LIB_DIR)/tf_tile_fast.lib \
	  > $(VIEW_SELFTEST_DIR)/altered/tf_tile_fast.lib
	VIEW_WAY=view VIEW_CORNER=fast FLAT_MODE=$(VIEW_MODE) VIEW_TILE_LIB_DIR=$(VIEW_SELFTEST_DIR)/altered \
	  VIEW_OUTPUT=$(VIEW_SELFTEST_DIR)/view_fast.tsv $(VIEW_STA) > $(VIEW_SELFTEST_DIR)/view_fast.log 2>&1
	cp $(VIEW_COMPARE_DIR)/flat_fast.tsv $(VIEW_SELFTEST_DIR)/
	$(VIEW_COMPARE_PY) $(VIEW_SELFTEST_DIR) --corners fast --view-dir $(VIEW_SELFTEST_DIR)/altered \
	  --output $(VIEW_SELFTEST_DIR)/table.txt > /dev/null
	@grep '^input hold ' $(VIEW_SELFTEST_DIR)/table.txt
	@test "$$(awk '/^input hold / && $$9 == "$(VIEW_ALTERED_PIN)" && $$8 < -0.4' $(VIEW_SELFTEST_DIR)/table.txt | wc -l)" -eq 4 || \
	  { echo "view-compare-selftest: the altered arc is not the worst hold difference of every tile"; exit 1; }
	@if $(VIEW_COMPARE_PY) $(VIEW_COMPARE_DIR) --corners fast --view-dir $(VIEW_SELFTEST_DIR)/altered \
	    --causes $(VIEW_CAUSES_DIR) --output $(VIEW_SELFTEST_DIR)/causes.txt > $(VIEW_SELFTEST_DIR)/causes.log 2>&1; then \
	  echo "view-compare-selftest: the tile sessions took the altered view for their own"; exit 1; \
	fi
	@grep -F 'view_compare: FAIL fast: the tile session gives $(VIEW_ALTERED_PIN) a hold_arc' $(VIEW_SELFTEST_DIR)/causes.log || \
	  { echo "view-compare-selftest: the causes failed for another reason"; cat $(VIEW_SELFTEST_DIR)/causes.log; exit 1; }
	@echo "view-compare-selftest: both bad views were caught"
