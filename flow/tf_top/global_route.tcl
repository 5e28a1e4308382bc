# The stock step ends its incremental routes without -allow_congestion, so
# it stops on any overflow that the first route allowed. This one allows it
# throughout.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

# The adjustments are stored at the floorplan, so they are set again here.
source $::env(FASTROUTE_TCL)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

source $::env(PROJECT_DIR)/flow/tf_top/tile_antennas.tcl

# ROUTING
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set_dont_use $::env(DONT_USE_CELLS)
report_worst_slack -max
report_worst_slack -min

# REPAIR
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ANTENNAS
# The repair keeps the margin of antenna_margin.tcl against the kit's strict
# deck. The report name is held in a global, since the router keeps only a
# pointer to it.
source $::env(PROJECT_DIR)/flow/tf_top/antenna_margin.tcl
set ::grt_antenna_congestion_report $::env(REPORTS_DIR)/congestion_grt_antennas.rpt
grt::set_congestion_report_file $::grt_antenna_congestion_report
set saved_limits [antenna_margin_begin]
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT) -ratio_margin $::antenna_margin
antenna_margin_end $saved_limits
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
