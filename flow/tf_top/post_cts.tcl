source $::env(PROJECT_DIR)/flow/tf_top/clock_tree.tcl

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# HOLD BEFORE REPAIR
# Endpoints under the flow's hold margin, by unit and pin, so that the cost
# of the leads in hold buffers shows before repair.
set classes {}
foreach end [find_timing_paths -path_delay min -slack_max $::env(HOLD_SLACK_MARGIN) \
    -group_path_count 100000 -endpoint_path_count 1] {
  set name [get_full_name [[$end path] pin]]
  set unit [lindex [split $name /] 0]
  regsub {\[\d+\]} $unit {[*]} unit
  set pin [regsub {\[\d+\]$} [lindex [split $name /] end] {}]
  if {[regexp {u_macro/} $name]} {
    set pin "SRAM $pin"
  }
  dict incr classes "$unit $pin"
}
puts "Hold endpoints under $::env(HOLD_SLACK_MARGIN) ns before repair (both corners):"
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $classes] {
  puts [format "  %-48s %6d" $class $count]
}

source $::env(PROJECT_DIR)/flow/common/post_cts.tcl
