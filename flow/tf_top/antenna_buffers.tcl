# The router can join every diode of a net above the layer that breaks the
# rule. On top-r14 ten diodes beside u_dispatch/ctx_data[18]'s D pin all
# joined above Metal2, and its 427 um Metal2 run stayed at ratio 341. A
# gate still over the limit, less the margin, gets an sg13g2_buf_8 in front
# of it: the long wire then ends at the buffer's input, whose gate area
# (0.73 um2) is over three times a flop input's, and the buffer drives the
# old gate by a short wire. Such a path had 4 ns of setup slack.
proc eco_antenna_gates {report} {
  set gates {}
  set pin ""
  set source [open $report]
  foreach line [split [read $source] "\n"] {
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
    if {[string match "*VIOLATED*" $line] && $pin ne "" && $pin ni $gates} {
      lappend gates $pin
    }
  }
  close $source
  return $gates
}

set gates [eco_antenna_gates $::env(REPORTS_DIR)/6_eco_antennas_diodes.log]
if {[llength $gates]} {
  global_route -start_incremental -allow_congestion
  set kept {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  }
  set count 0
  foreach gate $gates {
    set slash [string last / $gate]
    set inst [$block findInst [string range $gate 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "antenna buffers: no instance for $gate" }
    set iterm [$inst findITerm [string range $gate [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} { error "antenna buffers: no pin $gate" }
    set old [$iterm getNet]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $gate] \
      -buffer_name "eco_antenna_buf_$count" -net_name "eco_antenna_net_$count"
    # The resizer may add a number to the names that it is given, so the
    # new net and buffer are found from the gate.
    set new [$iterm getNet]
    if {$new eq "NULL" || $new eq $old || [$new getFirstOutput] eq "NULL"} {
      error "antenna buffers: no buffer was put in front of $gate"
    }
    set buffer [[$new getFirstOutput] getInst]
    set box [$inst getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    eco_unroute $old
    eco_unroute $new
    puts "Antenna buffer [$buffer getName] in front of $gate"
    incr count
  }
  detailed_placement
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_antenna.rpt
  eco_detailed_route
  eco_diode_rounds 2
}
