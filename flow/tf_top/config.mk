export DESIGN_NAME = tf_top
export DESIGN_NICKNAME = tf_top
export PLATFORM = ihp-sg13g2

TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(TOP_DIR)/../..)
COMMON_DIR := $(PROJECT_DIR)/flow/common

# VIEWS
# The tile comes in as the abstract that its own flow writes, one Liberty
# view a corner. TILE_VIEWS can point elsewhere for a trial floorplan.
TILE_VIEWS ?= $(PROJECT_DIR)/build/flow/tf_tile/results/ihp-sg13g2/tf_tile/base
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lef/$(sram).lef) $(TILE_VIEWS)/tf_tile.lef
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/gds/$(sram).gds) $(TILE_VIEWS)/6_final.gds
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lib/$(sram)_slow_1p08V_125C.lib) $(TILE_VIEWS)/tf_tile_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lib/$(sram)_fast_1p32V_m55C.lib) $(TILE_VIEWS)/tf_tile_fast.lib
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lib/$(sram)_typ_1p20V_25C.lib) $(TILE_VIEWS)/tf_tile_typ.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)

# SYNTHESIS
# tf_tile is read as a Liberty cell, so its RTL stays out of this list.
TOP_UNITS = tf_top tf_reset_sync tf_mbist tf_road_in tf_road_buffer tf_dispatch tf_cfg \
  tf_sram_256x64 tf_sram_512x64 tf_track_merge tf_merge_stage tf_scan_lockup tf_scan_tail \
  tf_clock_gate
export VERILOG_FILES ?= $(foreach unit,$(TOP_UNITS),$(PROJECT_DIR)/rtl/$(unit).sv)
export SYNTH_BLACKBOXES = tf_tile
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8316
export SDC_FILE = $(TOP_DIR)/tf_top.sdc

# The platform bars the test-enabled clock gate that tf_clock_gate wraps.
# Override drops it from the list, which the platform otherwise appends to.
override DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
export DONT_USE_CELLS

# FLOORPLAN
# Scan flops replace plain ones before the grid is built, as in the tile.
export SCAN_CHAINS = 8
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_replace.tcl
# The tile row sets the width, four tiles of 1637.76 um with channels of
# 39.84, 60 and 39.84 um, and the height makes the die 4.5 times as wide as
# it is tall. The core keeps one site and one row of margin, since the grid
# has no core ring.
export DIE_AREA = 0 0 6700.32 1489.32
export CORE_AREA = 4.80 3.78 6695.52 1485.54
export MAKE_TRACKS = $(COMMON_DIR)/tracks.tcl
export FASTROUTE_TCL = $(COMMON_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# Vertical wires cross channel A only between the macro rows, where Metal2
# and Metal4 are free, and its pin registers and SRAM hold buffers need them.
# With Metal2 at 0.65 global routing overflowed there by up to 900 a 500 um
# bin after 30 rounds.
# With the gaps between macros open, about 100 of horizontal overflow was
# left where channel A meets the centre region east of constant macro 2,
# which Metal3 and Metal5 alone serve. The router is left to clear it.
export ROUTING_LAYER_ADJUSTMENTS = Metal2 0.35 Metal3 0.1 Metal4 0.1 Metal5 0.05
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
  -allow_congestion
# The stock step stops on any overflow in its incremental routes, so the
# top has its own (global_route.tcl).
export REMOVE_ABC_BUFFERS = 1
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(TOP_DIR)/pins.tcl
export POST_TAPCELL_TCL = $(TOP_DIR)/registers.tcl
export PDN_TCL = $(TOP_DIR)/pdn.tcl

# PLACEMENT
export CORNERS = slow fast
export LAYER_PARASITICS_FILE = $(TOP_DIR)/layer_rc.tcl
export PLACE_DENSITY = 0.60
# With thousands of fixed cells in channel A, routability-driven inflation
# grew the cells by 270% and the global placer diverged (GPL-0305).
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/post_global_place.tcl
# The reset synchronizer's flops head chain 0, so no chain ends on its first
# stage.
export STITCH_SYNC_PATTERN = *u_reset_sync*
# A port buffer can be left over a macro, up to a whole macro width from
# the nearest row, which the default displacement of 500 sites misses.
export DETAIL_PLACEMENT_ARGS = -max_displacement {2000 100}
export POST_DETAIL_PLACE_TCL = $(TOP_DIR)/post_detail_place.tcl
export SETUP_SLACK_MARGIN = 0.1
# Sign-off found hold 0.29 ns worse than the flow's last estimate on top-r10,
# where a moved clock gate's long wire was misjudged; with the fitted wire
# parasitics (layer_rc.tcl) the flow keeps 0.1 ns in hand.
export HOLD_SLACK_MARGIN = 0.1
# An SRAM data pin read 0.712 ns of slew at sign-off against its limit of
# 0.595 ns, which the flow had passed; the fit still reads capacitance up to
# 16% low on a tenth of the nets.
export SLEW_MARGIN = 15

# CLOCK TREE
# The tree builder read the macros' insertion delays from their views and
# balanced them with chains of up to 147 delay buffers, 1,460 in all. The
# macro clock pins are given their arrivals after the tree instead.
# The clock nets keep the default rule: with double spacing on them global
# routing looped for over 120 rounds, taking the rule off a few nets a time.
# The leaves are the tile's, the trunk sg13g2_buf_8 every 500 um across the
# top's 6.7 mm (plan, Clock tree). The first net of a gated branch can get
# more than eight loads, which clock_fanout.tcl splits, and clock_slew.tcl
# sizes up the drivers of nets that read over the slew limit.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -sink_clustering_max_diameter 50 -distance_between_buffers 500 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
  -tree_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_2 -dont_use_dummy_load \
  -no_insertion_delay -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_DIR)/post_cts.tcl
# Macro clock leads. The SRAM's input hold is up to 1.02 ns at the slow
# corner and 0.48 ns at the fast one. With 0.05 ns of uncertainty and the
# 0.1 ns margin, a lead of 0.7 ns left 1,008 hold buffers on the SRAM pins
# of top-r12 (2,153 in all), and 1.2 ns left 12 on top-r13 (1,408 in all).
# The address and data paths into the SRAMs had 5.0 ns of setup slack,
# which the lead shortens by as much as it gives the read paths (1.4 ns).
# The tile's lead is the mean clock arrival at its port registers, which its
# abstract step writes for the slow and fast corners.
export MACRO_CLOCK_LEAD_SRAM = 1.2
export MACRO_CLOCK_LEAD_TILE_FILE = $(TILE_VIEWS)/tf_tile_clock.txt
# Longest clock wire without a buffer, after the tree (macro_clocks.tcl).
export TOP_CLOCK_MAX_WIRE_UM = 500
export FLOW_SDC = $(SDC_FILE)

# ROUTING
# Fill without decap cells, which break the kit's rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# FINISH
# Sign-off extracts and analyses the grid itself, so the final stage skips
# the flow's metrics and drop analysis, which take minutes at this size.
export SKIP_REPORT_METRICS = 1
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
