# Timing and electrical repair on the routed top, judged with parasitics
# extracted from its own wires. Only new, resized and moved cells are placed
# again, and only their nets are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_input.odb 5_eco_input.sdc
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# EXTRACTION
# The slow corner takes 12% more wire capacitance and the fast one 12% less,
# as in sign-off, where the flow's estimates at nominal left 0.4 ns of setup
# unseen on millimetre paths.
# The extractor rewrites every wire in driver order, and the router reads such
# wires with wrong layers after a second via and with diagonals at turns
# (DRT-1010). Extraction runs in a child process on the database file, so the
# wires here stay as the router wrote them.
proc eco_extract {stem odb} {
  set spef $::env(RESULTS_DIR)/$stem.spef
  file delete $spef
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) >@ stdout 2>@ stderr << "
    read_db $::env(RESULTS_DIR)/$odb
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
  "
  foreach {corner scale} {slow 1.12 fast 0.88} {
    exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $spef > $::env(RESULTS_DIR)/${stem}_$corner.spef
    exec grep -q "^\\*C_UNIT $scale PF" $::env(RESULTS_DIR)/${stem}_$corner.spef
    read_spef -corner $corner $::env(RESULTS_DIR)/${stem}_$corner.spef
  }
}

eco_extract 5_eco_input 5_eco_input.odb

proc eco_report {title} {
  puts "$title"
  foreach corner {slow fast} {
    puts [format "  %-5s setup WNS %7.3f ns  TNS %9.3f ns  hold WNS %7.3f ns" $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min]]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
eco_report "Before the ECO"

# SNAPSHOT
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental -allow_congestion

proc eco_unroute {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# CLOCK FANOUT
# The kit's fanout limit of 8 holds on clock nets too. A clock net with more
# sinks gives groups of eight, nearest first, to buffers of its own.
proc eco_clock_sinks {net} {
  lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }
}

set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
  set sinks [eco_clock_sinks $net]
  if {[llength $sinks] <= 8} continue
  set keyed [lmap iterm $sinks {
    set box [[$iterm getInst] getBBox]
    list [expr {[$box xMin] + [$box yMin]}] $iterm
  }]
  set keyed [lsort -integer -index 0 $keyed]
  set groups [expr {([llength $sinks] + 7) / 8}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lmap item [lrange $keyed [expr {$group * 8}] [expr {$group * 8 + 7}]] { lindex $item 1 }]
    set pins [lmap iterm $members { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins \
      -buffer_name "eco_clkbuf_${split}" -net_name "eco_clknet_${split}"
    incr split
  }
}
puts "Clock nets split by fanout: $split buffers"

# PORT DRIVERS
# In top-r13 the tree's second move took out the repeater that drove each
# scan_out port, since repair had named it wire*, and left the scan segment's
# own buffer driving nothing. A port without a driver is joined to that
# buffer's net again.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} continue
  set name [$bterm getName]
  if {![regexp {^scan_out\[(\d+)\]$} $name -> chain]} {
    error "output port $name has no driver"
  }
  set segment [$block findInst "scan_out_${chain}_segment"]
  if {$segment eq "NULL"} {
    error "output port $name has no driver and no segment buffer"
  }
  set segment_net [[$segment findITerm X] getNet]
  $bterm disconnect
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
  $bterm connect $segment_net
  eco_unroute $segment_net
  puts "Output port $name joined to [$segment getName]"
}

# LOCKUP AND TRUNK CLOCKS
# A lockup on a trunk net far from its driver gets a slow edge, as does a
# register that the tree left on a trunk net of the ungated tree
# (u_mbist/start in top-r13, 157 ps at the typical corner). Each goes to the
# nearest leaf net of the ungated tree with room for another pin. A register
# moves only if its clock slew at the slow corner is over the typical
# corner's limit of 150 ps: moving all nine such registers of top-r13
# lengthened their new leaves and broke hold by 0.23 ns on their neighbours.
set leaves [lmap net [$block getNets] {
  if {![regexp {^clknet_leaf_\d+_clk$} [$net getName]]} continue
  set net
}]
set moved 0
foreach latch [$block getInsts] {
  set master [[$latch getMaster] getName]
  if {$master eq "sg13g2_dllrq_1"} {
    set gate [$latch findITerm GATE_N]
  } elseif {[string match sg13g2_sdf* $master]} {
    set gate [$latch findITerm CLK]
    if {$gate eq "NULL" || [$gate getNet] eq "NULL"} continue
    if {![regexp {^clknet_\d+_\d+_\d+_clk$} [[$gate getNet] getName]]} continue
    if {[get_property [get_pins "[$latch getName]/CLK"] slew_max] <= 0.150} continue
  } else {
    continue
  }
  set x [[$latch getBBox] xMin]
  set y [[$latch getBBox] yMin]
  set output [[$gate getNet] getFirstOutput]
  if {$output ne "NULL" && [regexp {^clknet_leaf_\d+_clk$} [[$gate getNet] getName]]} {
    set box [[$output getInst] getBBox]
    if {abs([$box xMin] - $x) + abs([$box yMin] - $y) < 100000} continue
  }
  set best "NULL"
  set best_distance 1e12
  foreach net $leaves {
    if {[llength [eco_clock_sinks $net]] >= 8} continue
    set box [[[$net getFirstOutput] getInst] getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} continue
  set old [$gate getNet]
  $gate disconnect
  $gate connect $best
  eco_unroute $old
  eco_unroute $best
  incr moved
}
puts "Lockups and trunk registers moved to a leaf net: $moved"

# REPAIR
# The resizer has no parasitics for the nets that the edits above create and
# takes wire load models for them (EST-0027). On top-r12 repair_design then
# added 22 buffers and resized 21 drivers that, once routed, left slews of up
# to 2.6 ns and setup at -0.028 ns, where the flow's own layout had met both
# at sign-off. Only timing is repaired here.
# Hold is repaired to the flow's margin and may not take setup below the
# flow's setup margin. With -allow_setup_violations and 0.05 ns on top-r12,
# setup fell from +0.019 to +0.003 ns at sign-off, and flat timing, which
# derates the tile's own clock tree, read the context bus at +0.008 ns.
# The setup repair sizes gates and swaps pins only. Its buffer moves build
# each net's tree from the global routes, which the routed layout does not
# hold whole for every net: they stopped on one (RSZ-0074) or crashed.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -skip_buffering \
  -skip_buffer_removal -skip_gate_cloning

# PORT REGISTER CLOCKS
# Sign-off holds the port registers within 0.5 ns of the mean clock
# arrival of all the top's flops at every corner. The tree stage balances
# them with placement estimates (clock_tree.tcl); here the extracted wires
# judge them against that mean. A port register more than 0.40 ns after it
# has delay cells of the tree stage taken out ahead of it, and one more
# than 0.40 ns before it gets delay cells, which leaves 0.1 ns for the
# difference between this extraction and sign-off's. It comes between the
# setup repair and the hold repair, which mends the hold that a clock made
# earlier takes from the next flop of its scan chain.
source $::env(PROJECT_DIR)/flow/tf_top/port_clocks.tcl
set port_registers [port_clock_registers]
port_clock_spread $port_registers "Port registers before the balance"
puts [format "Mean clock arrival of all flops %.3f ns" [port_clock_flop_mean]]
port_clock_settle $port_registers 0.40 eco_portclk_delay
port_clock_balance $port_registers 0.40 eco_portclk_delay 0 flops
port_clock_spread $port_registers "Port registers after the balance"
puts [format "Mean clock arrival of all flops %.3f ns" [port_clock_flop_mean]]

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN)

# PLACEMENT
# Unchanged cells are locked, so that only new and resized cells move.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {![$inst isFixed]} { $inst setPlacementStatus LOCKED }
  } elseif {![[$inst getMaster] isBlock]} {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose
puts "Cells new or resized: [llength $changed]"

# ROUTING
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
foreach net $::port_clock_reroute {
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  eco_unroute $net
}
puts "Nets routed again: [dict size $touched]"

global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

proc eco_detailed_route {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isWireOrdered]} { error "Net [$net getName] has its wire in extraction order" }
  }
  set start [clock seconds]
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
  puts "Detailed routing took [expr {[clock seconds] - $start}] s"
}
eco_detailed_route

# ANTENNAS
# The global router holds the congested routes of the ECO, and without
# -allow_congestion it marks the guides of the nets it gives diodes as
# congested, which the router refuses (DRT-0352).
# The router keeps the congestion report's name as a pointer into the Tcl
# value that last gave it, which is gone by now, so the rounds wrote their
# report to a garbled name in the working folder. A global holds this one.
# The rounds and the antenna buffers work to the margin of
# antenna_margin.tcl, on every net of the routed top, whether check_antennas
# passes it or not; the rounds end when one adds no diode. The last check
# reads the kit's limits.
source $::env(PROJECT_DIR)/flow/tf_top/antenna_margin.tcl
set ::eco_diode_congestion_report $::env(REPORTS_DIR)/congestion_eco_diodes.rpt
grt::set_congestion_report_file $::eco_diode_congestion_report

proc eco_diode_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} { incr count }
  }
  return $count
}

proc eco_diode_rounds {rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set before [eco_diode_count]
    repair_antennas -ratio_margin $::antenna_margin -allow_congestion
    set added [expr {[eco_diode_count] - $before}]
    puts "Diode round $round, at the limits less $::antenna_margin%: $added diodes"
    if {$added == 0} return
    eco_detailed_route
  }
  puts "Diode rounds: round $rounds still added diodes"
}

set saved_limits [antenna_margin_begin]
eco_diode_rounds 5
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas_diodes.log

# ANTENNA BUFFERS
source $::env(PROJECT_DIR)/flow/tf_top/antenna_buffers.tcl
puts "Antenna buffers: [llength $gates]"
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas_margin.log
antenna_margin_end $saved_limits
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# RESULT
# The repaired nets are extracted again before the last report.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
eco_extract 6_eco 6_1_fill.odb
eco_report "After the ECO"
