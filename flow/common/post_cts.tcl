source $::env(PROJECT_DIR)/flow/common/clock_fanout.tcl

# Port budgets are taken from the mean clock arrival at the registers, so the
# constraints are read again now that the tree exists.
set ::clock_tree_built 1
log_cmd read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
