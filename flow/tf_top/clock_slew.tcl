# CLOCK SLEW
# Leaves and trunk buffers are sized for a compact cluster. A leaf whose
# registers lie along a row, or a net that feeds a moved clock pin at the
# end of a long wire, can read over the clock slew limit of 150 ps at the
# typical corner at its sinks. The driver of such a net is sized up a step
# at a time.
# The flow times the slow corner. A cell's slew there is about 1.5 times
# the typical one, a long wire's only 1.1 times, so the bar is 0.15 ns.
set clock_slew_limit 0.15
set clock_slew_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Worst slew at the net's clock sinks: registers, clock gates, macros. The
# limit holds at those pins, and a trunk net's slew is restored by the next
# buffer.
proc clock_slew_worst {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} continue
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL"} continue
    set slew [get_property $pin slew_max_rise]
    if {$slew ne "" && $slew > $worst} { set worst $slew }
  }
  return $worst
}

set resized 0
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set changed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set size [lsearch $clock_slew_sizes [[$inst getMaster] getName]]
    if {$size < 0 || $size == [llength $clock_slew_sizes] - 1} continue
    if {[clock_slew_worst $net] <= $clock_slew_limit} continue
    replace_cell [sta::find_instance [$inst getName]] [lindex $clock_slew_sizes [expr {$size + 1}]]
    incr changed
  }
  incr resized $changed
  if {$changed == 0} break
}
# A net that is still over carries a long wire to a heavy sink, such as a
# tile's clock pin of about 0.11 pF. Such sinks get a buffer of their own
# beside them, which leaves the long wire only that buffer's input to drive.
estimate_parasitics -placement
set sink_buffers 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} continue
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [get_property $pin slew_max_rise]
    if {$slew eq "" || $slew <= $clock_slew_limit} continue
    lassign [$iterm getAvgXY] found x y
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clkslew_$sink_buffers -net_name clkslew_net_$sink_buffers
    incr sink_buffers
  }
}
puts "Clock sinks given a buffer of their own for slew: $sink_buffers"

estimate_parasitics -placement
set left 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set worst [clock_slew_worst $net]
  if {$worst > $clock_slew_limit} {
    puts [format "Clock net %s still at %.3f ns of slew" [$net getName] $worst]
    incr left
  }
}
puts "Clock drivers sized up for slew: $resized, nets still over: $left"
