# The top's tree steps (flow/tf_top/clock_tree.tcl) on the tree builder's
# result, saved by the CTS stage as 4_1_pre_repair_hold_setup (CTS_SNAPSHOTS
# = 1), so that a change to them is judged in minutes without building the
# tree again. Writes 4_port_try.odb beside the snapshot.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_pre_repair_hold_setup.odb 4_1_pre_repair_hold_setup.sdc
set_dont_use $::env(DONT_USE_CELLS)
foreach {variable name} {PORT_TRY_LEAF port_clock_leaf_cell PORT_TRY_MID port_clock_mid_cell
    PORT_TRY_MID_GROUP port_clock_mid_group PORT_TRY_ROOT port_clock_root_cell
    PORT_TRY_LEAF_GROUP port_clock_leaf_group} {
  if {[info exists ::env($variable)]} { set ::$name $::env($variable) }
}
source $::env(PROJECT_DIR)/flow/tf_top/clock_tree.tcl
orfs_write_db $::env(RESULTS_DIR)/4_port_try.odb
puts "port_try: done"
