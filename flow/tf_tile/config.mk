export DESIGN_NAME = tf_tile
export DESIGN_NICKNAME = tf_tile
export PLATFORM = ihp-sg13g2

TILE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(TILE_DIR)/../..)
COMMON_DIR := $(PROJECT_DIR)/flow/common

# SYNTHESIS
TILE_UNITS = tf_tile tf_tile_ctx tf_enum tf_residual tf_booth_encoder tf_booth_select tf_csa_level \
  tf_kogge_stone tf_chi2 tf_select tf_param tf_track_out tf_clock_gate
export VERILOG_FILES ?= $(foreach unit,$(TILE_UNITS),$(PROJECT_DIR)/rtl/$(unit).sv)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
# ABC's speed script: at placement it leaves every register path within the
# period and takes 15% less area than the area script (plan, Size).
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 8316
export SDC_FILE = $(TILE_DIR)/tf_tile.sdc

# The platform bars the test-enabled clock gate that tf_clock_gate wraps.
# Override drops it from the list, which the platform otherwise appends to.
override DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
export DONT_USE_CELLS

# FLOORPLAN
export SKIP_REPAIR_TIE_FANOUT = 1
export TIE_MAX_FANOUT = 8
export PRE_FLOORPLAN_TCL = $(COMMON_DIR)/tie_fanout.tcl
# Four tiles in a row under the SRAM bands of a 4.5:1 die, each core sized
# for 58% at the start of placement (plan, Size and Floorplan).
export DIE_AREA = 0 0 1637.76 725.76
export CORE_AREA = 4.80 3.78 1632.96 721.98
export MAKE_TRACKS = $(COMMON_DIR)/tracks.tcl
export FASTROUTE_TCL = $(COMMON_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal4
export ROUTING_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.15 Metal4 0.15
export REMOVE_ABC_BUFFERS = 1
export SCAN_CHAINS = 4
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_replace.tcl
export IO_CONSTRAINTS = $(TILE_DIR)/pins.tcl
export PDN_TCL = $(TILE_DIR)/pdn.tcl

# PLACEMENT
export CORNERS = slow fast
export PLACE_DENSITY = 0.66
export SETUP_SLACK_MARGIN = 0.1
export HOLD_SLACK_MARGIN = 0.05
# The four chains are stitched by location once the cells have positions,
# before the placer's repair buffers the long links.
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/stitch.tcl

# CLOCK TREE
# Leaves of at most eight sinks on sg13g2_buf_2, a trunk buffer every 300 um
# and an sg13g2_buf_8 root (plan, Clock tree). From this list the builder
# takes sg13g2_buf_8 for the trunk. Left to infer its buffers it takes
# sg13g2_buf_16 at every level and pads branches with dummy loads, which
# cost 7 mW of the tile's 11.6 mW of clock power.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -sink_clustering_max_diameter 50 -distance_between_buffers 300 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
  -sink_clustering_buffer sg13g2_buf_2 -dont_use_dummy_load
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_DIR)/post_cts.tcl
export FLOW_SDC = $(SDC_FILE)

# ROUTING
# Fill without decap cells, which break the kit's rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export TNS_END_PERCENT = 100

# REPORTS
export SELECT_INSTANCE = u_select

# ABSTRACT
export ABSTRACT_SOURCE ?= 6_abstract
