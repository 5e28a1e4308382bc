# ANTENNA MARGIN
# The kit's metal rule is cumulative (ANTENNACUMAREARATIO 200, and its
# diffusion form), and OpenROAD's -ratio_margin scales only the partial
# ratios, so on the top's metals it set no margin at all: with it at 10,
# repair_antennas on the routed top-r18 found no net to repair. A margin is
# therefore set by lowering each layer's cumulative limit in the database
# for the repair, and raising it again afterwards, before any report or
# write, so that the database and the checks keep the kit's limits.
#
# The kit's strict deck reads routed nets up to 2% above check_antennas
# (top-r18: ctx_data[284] 200.6 against 196.7 at Metal2, four more at 200.1
# to 200.5 against 199.3 to 199.8); the gate areas of the cells' LEF and GDS
# agree, so the difference lies in the metal. A margin of 10% clears it.
set ::antenna_margin 10

# Lowers the limits and returns what antenna_margin_end needs to raise them.
proc antenna_margin_begin {} {
  set saved {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {![$layer hasDefaultAntennaRule]} continue
    set rule [$layer getDefaultAntennaRule]
    set limit [$rule getCAR]
    if {$limit <= 0} continue
    lappend saved $rule $limit
    $rule setCAR [expr {$limit * (1.0 - $::antenna_margin / 100.0)}]
  }
  if {![llength $saved]} { error "antenna margin: no layer has a cumulative antenna limit" }
  return $saved
}

proc antenna_margin_end {saved} {
  foreach {rule limit} $saved {
    $rule setCAR $limit
  }
}
