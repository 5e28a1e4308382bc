# HAND-OFF
HANDOFF_DIR = $(BUILD_DIR)/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_COMMITTED = $(PROJECT_DIR)/handoff
HANDOFF_SCRIPTS = $(PROJECT_DIR)/scripts/handoff
HANDOFF_SIGNOFF = $(BUILD_DIR)/signoff
HANDOFF_TOP_RESULTS = $(TOP_FINAL_RESULTS)
HANDOFF_TILE_RESULTS = $(TILE_RESULTS)
HANDOFF_TECH_LEF = $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_tech.lef
HANDOFF_RUN ?=
HANDOFF_UNSIGNED ?=

HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift mbist
HANDOFF_CORNER_NAMES = slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
handoff_name = $(patsubst $(1):%,%,$(filter $(1):%,$(HANDOFF_CORNER_NAMES)))

HANDOFF_JOBS ?= 2
HANDOFF_THREADS ?= 2
HANDOFF_TIMEOUT ?= 3600
HANDOFF_OPENROAD = timeout $(HANDOFF_TIMEOUT) openroad -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_ODB_PYTHON = timeout $(HANDOFF_TIMEOUT) openroad -python -no_splash
HANDOFF_STA = timeout $(HANDOFF_TIMEOUT) sta -no_splash -threads $(HANDOFF_THREADS) -exit

# One tool session, its output in the log $(1). A failed session shows the
# end of its log.
handoff_session = mkdir -p $(dir $(1)) && { $(2) ; } > $(1) 2>&1 || \
  { tail -n 30 $(1); echo "handoff: failed, see $(1)"; exit 1; }

# A database must be the file its level's last sign-off run judged, and the
# run must have passed, or failed in rebuilt alone (manifest.py).
HANDOFF_SIGNED = \
  --signed $(HANDOFF_SIGNOFF)/tf_top/report.json $(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF_TOP_RESULTS)/6_final.gds \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE_RESULTS)/tf_tile_$(corner).lib) \
  --signed $(HANDOFF_SIGNOFF)/tf_tile/report.json $(HANDOFF_TILE_RESULTS)/6_final.odb

.PHONY: handoff handoff-views handoff-manifest handoff-update handoff-check handoff-check-selftest

handoff:
	python3 $(HANDOFF_SCRIPTS)/manifest.py check --root $(PROJECT_DIR) $(HANDOFF_SIGNED) $(if $(HANDOFF_UNSIGNED),--unsigned)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_WORK)/logs
	$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-views
	for entry in $(HANDOFF_LARGE); do \
	  mkdir -p $$(dirname $(HANDOFF_DIR)/$${entry%%:*}) && cp $${entry#*:} $(HANDOFF_DIR)/$${entry%%:*} || exit 1; \
	done
	python3 $(HANDOFF_SCRIPTS)/manifest.py write --root $(PROJECT_DIR) $(HANDOFF_SIGNED) \
	  --folder $(HANDOFF_DIR) --run "$(HANDOFF_RUN)" --output $(HANDOFF_DIR)/manifest.txt \
	  $(foreach view,$(HANDOFF_TEXT),--entry $(view) -) \
	  $(foreach entry,$(HANDOFF_LARGE),--entry $(subst :, ,$(entry)))
	cat $(HANDOFF_DIR)/manifest.txt

# SIGNED MANIFEST
# make signoff writes the views from a parasitics-only run of the top, whose
# report cannot sign them, ahead of the recorded run that judges them. Once
# that run has passed, its netlists and SPEFs must equal the copies the views
# were made from (a SPEF but for its date line). They are copied again and
# the manifest is written against the recorded runs.
handoff-manifest:
	python3 $(HANDOFF_SCRIPTS)/manifest.py check --root $(PROJECT_DIR) $(HANDOFF_SIGNED)
	test -f $(HANDOFF_DIR)/manifest.txt
	for entry in $(HANDOFF_LARGE); do \
	  name=$${entry%%:*}; source=$${entry#*:}; \
	  grep -av '^\*DATE' $(HANDOFF_DIR)/$$name > $(HANDOFF_WORK)/manifest_old || exit 1; \
	  grep -av '^\*DATE' $$source > $(HANDOFF_WORK)/manifest_new || exit 1; \
	  cmp -s $(HANDOFF_WORK)/manifest_old $(HANDOFF_WORK)/manifest_new || \
	    { echo "handoff-manifest: $$name differs from $$source"; exit 1; }; \
	  cp $$source $(HANDOFF_DIR)/$$name || exit 1; \
	done
	rm -f $(HANDOFF_WORK)/manifest_old $(HANDOFF_WORK)/manifest_new
	python3 $(HANDOFF_SCRIPTS)/manifest.py write --root $(PROJECT_DIR) $(HANDOFF_SIGNED) \
	  --folder $(HANDOFF_DIR) --run "$(HANDOFF_RUN)" --output $(HANDOFF_DIR)/manifest.txt \
	  $(foreach view,$(HANDOFF_TEXT),--entry $(view) -) \
	  $(foreach entry,$(HANDOFF_LARGE),--entry $(subst :, ,$(entry)))
	cat $(HANDOFF_DIR)/manifest.txt

# TEXT VIEWS
HANDOFF_TEXT = tf_top.lef $(foreach corner,$(HANDOFF_CORNERS),tf_top_$(call handoff_name,$(corner)).lib) \
  $(foreach mode,$(HANDOFF_MODES),tf_top_$(mode).sdc) tf_top_common.tcl

handoff-views: $(HANDOFF_DIR)/tf_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/liberty_$(corner).done) \
  $(HANDOFF_WORK)/sdc.verified

# LEF
# The abstract is the flow's, with each signal pin's antenna areas added
# from the cells on its net.
$(HANDOFF_DIR)/tf_top.lef:
	$(call handoff_session,$(HANDOFF_WORK)/logs/lef.log,HANDOFF_ODB=$(HANDOFF_TOP_RESULTS)/6_final.odb \
	  HANDOFF_OUTPUT=$(HANDOFF_WORK)/tf_top_abstract.lef $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/lef.tcl)
	$(call handoff_session,$(HANDOFF_WORK)/logs/antenna.log,$(HANDOFF_ODB_PYTHON) $(HANDOFF_SCRIPTS)/antenna.py \
	  $(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF_WORK)/tf_top_abstract.lef $(HANDOFF_TECH_LEF) $@)
	tail -n 1 $(HANDOFF_WORK)/logs/antenna.log

# LIBERTY
# The views come from the final constraints without their driving cells,
# since write_timing_model would count a port's driver into every arc.
$(HANDOFF_WORK)/tf_top_abstract.sdc:
	grep -v '^set_driving_cell' $(HANDOFF_TOP_RESULTS)/6_final.sdc > $@

$(HANDOFF_WORK)/tf_tile_abstract.sdc:
	grep -v '^set_driving_cell' $(HANDOFF_TILE_RESULTS)/6_final.sdc > $@

# The tile stands in the top's views as a timing view of its own. The flow
# writes it from the flow's extraction, with which the top's view of top-s5
# put scan_en 0.21 ns off flat timing at the slow corner. By default the
# tile's views are written again here from the extraction that sign-off and
# flat timing read, which brings scan_en within 0.01 ns.
# HANDOFF_TILE_VIEWS=flow takes the flow's views.
HANDOFF_TILE_VIEWS ?= signoff
HANDOFF_TILE_LIBS = $(if $(filter flow,$(HANDOFF_TILE_VIEWS)),$(HANDOFF_TILE_RESULTS),$(HANDOFF_WORK)/tile)

.PRECIOUS: $(HANDOFF_WORK)/tile/tf_tile_%.lib
$(HANDOFF_WORK)/tile/tf_tile_%.lib: $(HANDOFF_WORK)/tf_tile_abstract.sdc
	mkdir -p $(@D)
	$(call handoff_session,$(HANDOFF_WORK)/logs/tile_liberty_$*.log,HANDOFF_DESIGN=tf_tile HANDOFF_CORNER=$* \
	  HANDOFF_ODB=$(HANDOFF_TILE_RESULTS)/6_final.odb HANDOFF_SDC=$< \
	  HANDOFF_SPEF=$(HANDOFF_SIGNOFF)/tf_tile/parasitics/$(call handoff_name,$*).spef \
	  HANDOFF_OUTPUT=$@ $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/liberty.tcl)

# One session for each corner, because with several corners loaded every
# view gets the slow clock-to-output times. The top's view is written from
# the flat design of both levels' sign-off netlists and SPEFs; the tile's
# views, written above, serve the check's third run (tiles as views).
$(HANDOFF_WORK)/liberty_%.done: $(HANDOFF_WORK)/tf_top_abstract.sdc $(HANDOFF_TILE_LIBS)/tf_tile_%.lib
	$(call handoff_session,$(HANDOFF_WORK)/logs/liberty_$*.log,HANDOFF_DESIGN=tf_top HANDOFF_CORNER=$* \
	  HANDOFF_FLAT_DIR=$(HANDOFF_SIGNOFF) HANDOFF_SDC=$< \
	  HANDOFF_OUTPUT=$(HANDOFF_DIR)/tf_top_$(call handoff_name,$*).lib $(HANDOFF_STA) $(HANDOFF_SCRIPTS)/liberty.tcl)
	touch $@

# SDC
# The project's constraints are read as sign-off reads them, on the
# extracted layout with the flow's tile views, to find the register that
# the port budgets count from. The hand-off copy names that register, and
# its constraints must come out as the project's did.
HANDOFF_RUNS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
handoff_mode = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))

$(HANDOFF_WORK)/sdc/project/%.sdc:
	mkdir -p $(@D)
	$(call handoff_session,$(HANDOFF_WORK)/logs/constraints_$*.log,HANDOFF_MODE=$(call handoff_mode,$*) \
	  HANDOFF_CORNER=$(call handoff_corner,$*) HANDOFF_ODB=$(HANDOFF_TOP_RESULTS)/6_final.odb \
	  HANDOFF_SDC=$(PROJECT_DIR)/constraints/tf_top_$(call handoff_mode,$*).sdc \
	  HANDOFF_SPEF=$(HANDOFF_SIGNOFF)/tf_top/parasitics/$(call handoff_name,$(call handoff_corner,$*)).spef \
	  HANDOFF_TILE_LIB=$(HANDOFF_TILE_RESULTS)/tf_tile_$(call handoff_corner,$*).lib \
	  HANDOFF_OUTPUT=$@ $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/constraints.tcl)

$(HANDOFF_WORK)/sdc.done: $(foreach run,$(HANDOFF_RUNS),$(HANDOFF_WORK)/sdc/project/$(run).sdc)
	python3 $(HANDOFF_SCRIPTS)/sdc.py $(PROJECT_DIR)/constraints $(HANDOFF_WORK)/sdc/project $(HANDOFF_DIR)
	touch $@

$(HANDOFF_WORK)/sdc/handoff/%.sdc: $(HANDOFF_WORK)/sdc.done
	mkdir -p $(@D)
	$(call handoff_session,$(HANDOFF_WORK)/logs/constraints_copy_$*.log,HANDOFF_COPY=1 \
	  HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_CORNER=$(call handoff_corner,$*) \
	  HANDOFF_ODB=$(HANDOFF_TOP_RESULTS)/6_final.odb HANDOFF_SDC=$(HANDOFF_DIR)/tf_top_$(call handoff_mode,$*).sdc \
	  HANDOFF_TILE_LIB=$(HANDOFF_TILE_RESULTS)/tf_tile_$(call handoff_corner,$*).lib \
	  HANDOFF_OUTPUT=$@ $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/constraints.tcl)

$(HANDOFF_WORK)/sdc.verified: $(foreach run,$(HANDOFF_RUNS),$(HANDOFF_WORK)/sdc/handoff/$(run).sdc)
	for run in $(HANDOFF_RUNS); do \
	  cmp $(HANDOFF_WORK)/sdc/project/$$run.sdc $(HANDOFF_WORK)/sdc/handoff/$$run.sdc || \
	    { echo "handoff: the hand-off constraints of $$run differ from the project's"; exit 1; }; \
	done
	touch $@

# LARGE FILES
# Copied whole, with the netlists and parasitics that sign-off wrote and
# read. Each is entered as its name in the hand-off, a colon and its source.
HANDOFF_LARGE = gds/tf_top.gds:$(HANDOFF_TOP_RESULTS)/6_final.gds \
  $(foreach level,tf_top tf_tile,netlist/$(level).v:$(HANDOFF_SIGNOFF)/$(level)/layout/final.v \
    netlist/$(level).pg.v:$(HANDOFF_SIGNOFF)/$(level)/layout/final.pg.v \
    $(foreach corner,$(HANDOFF_CORNERS),spef/$(level)_$(call handoff_name,$(corner)).spef:$(HANDOFF_SIGNOFF)/$(level)/parasitics/$(call handoff_name,$(corner)).spef))

# COMMITTED COPY
# The text views and the manifest are committed, and sign-off holds the
# views equal to the ones just built.
handoff-update:
	test -f $(HANDOFF_DIR)/manifest.txt
	mkdir -p $(HANDOFF_COMMITTED)
	cp $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_TEXT) manifest.txt) $(HANDOFF_COMMITTED)

# VIEW CHECK
# Each corner's Liberty view, in a wrapper, against the flat design at its
# ports. A third run keeps the top's netlist and puts the tiles' views in,
# which tells the top's share of a difference from the tile view's.
HANDOFF_CHECK = $(HANDOFF_DIR)/check
HANDOFF_VIEWS ?= $(HANDOFF_DIR)
HANDOFF_TOLERANCE_PS ?= 10

$(HANDOFF_CHECK)/flat_%.tsv:
	$(call handoff_session,$(HANDOFF_CHECK)/logs/flat_$*.log,HANDOFF_CORNER=$* HANDOFF_SIGNOFF_DIR=$(HANDOFF_SIGNOFF) \
	  HANDOFF_PORTS=$@ $(HANDOFF_STA) $(HANDOFF_SCRIPTS)/ports.tcl)

$(HANDOFF_CHECK)/tiles_%.tsv:
	$(call handoff_session,$(HANDOFF_CHECK)/logs/tiles_$*.log,HANDOFF_CORNER=$* HANDOFF_SIGNOFF_DIR=$(HANDOFF_SIGNOFF) \
	  HANDOFF_TILE_LIB=$(HANDOFF_TILE_LIBS)/tf_tile_$*.lib HANDOFF_PORTS=$@ $(HANDOFF_STA) $(HANDOFF_SCRIPTS)/ports.tcl)

$(HANDOFF_CHECK)/view_%.tsv:
	mkdir -p $(@D)
	python3 $(HANDOFF_SCRIPTS)/wrapper.py $(HANDOFF_VIEWS)/tf_top_$(call handoff_name,$*).lib $(HANDOFF_CHECK)/wrapper_$*.v
	$(call handoff_session,$(HANDOFF_CHECK)/logs/view_$*.log,HANDOFF_CORNER=$* \
	  HANDOFF_VIEW=$(HANDOFF_VIEWS)/tf_top_$(call handoff_name,$*).lib HANDOFF_WRAPPER=$(HANDOFF_CHECK)/wrapper_$*.v \
	  HANDOFF_PORTS=$@ $(HANDOFF_STA) $(HANDOFF_SCRIPTS)/ports.tcl)

# compare.py exits 3 on a difference over the tolerance and 1 on an error.
# The table against the tiles' views only explains, and decides nothing.
handoff_compare = python3 $(HANDOFF_SCRIPTS)/compare.py --tolerance-ps $(HANDOFF_TOLERANCE_PS) \
  $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) $(HANDOFF_CHECK)/$(1)_$(corner).tsv $(HANDOFF_CHECK)/view_$(corner).tsv)

handoff-check:
	rm -rf $(HANDOFF_CHECK)
	mkdir -p $(HANDOFF_CHECK)/logs
	$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(foreach run,flat view tiles,$(HANDOFF_CHECK)/$(run)_$(corner).tsv))
	status=0; \
	$(call handoff_compare,flat) --output $(HANDOFF_CHECK)/flat.txt \
	  --title "Liberty views of tf_top against flat timing (make handoff-check)" > /dev/null || status=$$?; \
	test $$status -eq 0 -o $$status -eq 3 || exit 1; \
	tiles=0; \
	$(call handoff_compare,tiles) --output $(HANDOFF_CHECK)/tiles.txt --reference top \
	  --title "The same views against the top's netlist with the tile views that they were made with" \
	  > /dev/null || tiles=$$?; \
	test $$tiles -eq 0 -o $$tiles -eq 3 || exit 1; \
	{ cat $(HANDOFF_CHECK)/flat.txt; echo; sed '$$d' $(HANDOFF_CHECK)/tiles.txt; } > $(HANDOFF_CHECK)/summary.txt; \
	cat $(HANDOFF_CHECK)/summary.txt; \
	exit $$status

# SELF-TEST
# A view whose clock-to-output table of track_valid is scaled by 2% must be
# refused at that port, which the clean view passes. A hand-off SDC that
# names another register at the slow corner, or sources a file from
# elsewhere, must be refused too.
HANDOFF_SELFTEST = $(HANDOFF_CHECK)/selftest
HANDOFF_SLOW_VIEW = tf_top_$(call handoff_name,slow).lib

handoff-check-selftest: $(HANDOFF_CHECK)/flat_slow.tsv $(HANDOFF_CHECK)/view_slow.tsv
	rm -rf $(HANDOFF_SELFTEST)
	mkdir -p $(HANDOFF_SELFTEST)
	python3 $(HANDOFF_SCRIPTS)/scale_arc.py $(HANDOFF_VIEWS)/$(HANDOFF_SLOW_VIEW) track_valid 1.02 \
	  $(HANDOFF_SELFTEST)/$(HANDOFF_SLOW_VIEW)
	$(MAKE) --no-print-directory HANDOFF_VIEWS=$(HANDOFF_SELFTEST) HANDOFF_CHECK=$(HANDOFF_SELFTEST) $(HANDOFF_SELFTEST)/view_slow.tsv
	status=0; \
	python3 $(HANDOFF_SCRIPTS)/compare.py --corner slow $(HANDOFF_CHECK)/flat_slow.tsv $(HANDOFF_CHECK)/view_slow.tsv \
	  --output $(HANDOFF_SELFTEST)/clean.txt > /dev/null || status=$$?; \
	test $$status -eq 0 -o $$status -eq 3 || exit 1; \
	status=0; \
	python3 $(HANDOFF_SCRIPTS)/compare.py --corner slow $(HANDOFF_CHECK)/flat_slow.tsv $(HANDOFF_SELFTEST)/view_slow.tsv \
	  --output $(HANDOFF_SELFTEST)/scaled.txt > /dev/null || status=$$?; \
	test $$status -eq 3 || { echo "handoff-check-selftest: the scaled view was not refused ($$status)"; exit 1; }; \
	grep '^slow   track_valid  *clock to output max' $(HANDOFF_SELFTEST)/scaled.txt || \
	  { echo "handoff-check-selftest: the scaled view was refused for another reason"; exit 1; }; \
	! grep -q '^slow   track_valid ' $(HANDOFF_SELFTEST)/clean.txt || \
	  { echo "handoff-check-selftest: the clean view is refused at track_valid too"; exit 1; }
	mkdir -p $(HANDOFF_SELFTEST)/register $(HANDOFF_SELFTEST)/source
	cp $(addprefix $(HANDOFF_DIR)/,$(filter-out %.lef %.lib,$(HANDOFF_TEXT))) $(HANDOFF_SELFTEST)/register
	cp $(addprefix $(HANDOFF_DIR)/,$(filter-out %.lef %.lib,$(HANDOFF_TEXT))) $(HANDOFF_SELFTEST)/source
	sed -i 's|^  slow {.*}$$|  slow {'"$$(cat $(HANDOFF_WORK)/sdc/project/func_typ.sdc.register)"'}|' \
	  $(HANDOFF_SELFTEST)/register/tf_top_common.tcl
	! cmp -s $(HANDOFF_DIR)/tf_top_common.tcl $(HANDOFF_SELFTEST)/register/tf_top_common.tcl
	echo 'source /opt/signoff/sdc.tcl' >> $(HANDOFF_SELFTEST)/source/tf_top_common.tcl
	$(call handoff_session,$(HANDOFF_SELFTEST)/logs/register.log,HANDOFF_COPY=1 HANDOFF_MODE=func HANDOFF_CORNER=slow \
	  HANDOFF_ODB=$(HANDOFF_TOP_RESULTS)/6_final.odb HANDOFF_SDC=$(HANDOFF_SELFTEST)/register/tf_top_func.sdc \
	  HANDOFF_TILE_LIB=$(HANDOFF_TILE_RESULTS)/tf_tile_slow.lib HANDOFF_OUTPUT=$(HANDOFF_SELFTEST)/register/func_slow.sdc \
	  $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/constraints.tcl)
	! cmp -s $(HANDOFF_WORK)/sdc/project/func_slow.sdc $(HANDOFF_SELFTEST)/register/func_slow.sdc || \
	  { echo "handoff-check-selftest: the constraints with another register came out the same"; exit 1; }
	if HANDOFF_COPY=1 HANDOFF_MODE=func HANDOFF_CORNER=slow HANDOFF_ODB=$(HANDOFF_TOP_RESULTS)/6_final.odb \
	    HANDOFF_SDC=$(HANDOFF_SELFTEST)/source/tf_top_func.sdc HANDOFF_TILE_LIB=$(HANDOFF_TILE_RESULTS)/tf_tile_slow.lib \
	    HANDOFF_OUTPUT=$(HANDOFF_SELFTEST)/source/func_slow.sdc $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/constraints.tcl \
	    > $(HANDOFF_SELFTEST)/logs/source.log 2>&1; then \
	  echo "handoff-check-selftest: constraints that source sign-off's helper were taken"; exit 1; \
	fi
	grep '^Error: constraints func slow: .*the hand-off constraints source /opt/signoff/sdc.tcl' $(HANDOFF_SELFTEST)/logs/source.log || \
	  { echo "handoff-check-selftest: the constraints were refused for another reason"; tail -n 20 $(HANDOFF_SELFTEST)/logs/source.log; exit 1; }
	@echo "handoff-check-selftest: the scaled view and both bad constraint sets were refused"
