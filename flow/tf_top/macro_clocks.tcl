# MACRO AND CLOCK GATE ARRIVALS
# Built without insertion delays, the tree hangs the clock gates, SRAMs and
# tiles on one macro tree about as long as the register tree, so the gated
# registers come up to 2.7 ns late. Each clock gate is moved up its branch
# until its registers meet the mean of the ungated ones. Each SRAM is clocked
# MACRO_CLOCK_LEAD_SRAM early, which covers most of its input hold (0.74 to
# 1.02 ns at the slow corner) and gives the time to its read paths, and each
# tile early by its own latency (MACRO_CLOCK_LEAD_TILE_FILE) so that its registers
# line up with the top's. A pin goes to the upstream net whose arrival comes
# nearest its target, and the longer wires are then buffered again.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack -max

proc macro_clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} { return "" }
  # An untimed pin reads as an infinite arrival.
  if {[catch {expr {[$path arrival] * 1e9}} arrival] || abs($arrival) > 1e3} { return "" }
  return $arrival
}

proc macro_clock_report {title pins register_mean} {
  puts $title
  foreach pin $pins {
    set arrival [macro_clock_arrival $pin]
    if {$arrival eq ""} {
      puts [format "  %-44s untimed" [get_full_name $pin]]
      continue
    }
    puts [format "  %-44s %7.3f ns  %+7.3f ns" [get_full_name $pin] $arrival \
      [expr {$arrival - $register_mean}]]
  }
}

proc macro_clock_mean {pins} {
  set total 0.0
  set timed 0
  foreach pin $pins {
    set arrival [macro_clock_arrival $pin]
    if {$arrival eq ""} continue
    set total [expr {$total + $arrival}]
    incr timed
  }
  if {$timed == 0} { return "" }
  return [expr {$total / $timed}]
}

# Register clock pins behind a clock gate, through the tree's buffers.
proc macro_clock_gated_pins {gate} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend nets [[$load findITerm X] getNet]
      } elseif {[string match sg13g2_sdf* $master]} {
        lappend pins [get_pins "[$load getName]/CLK"]
      }
    }
  }
  return $pins
}

proc macro_clock_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

# Move a clock pin up its branch to the net whose arrival is nearest target.
# A net that already drives eight pins is passed over, since the kit's
# fanout limit of 8 holds on clocks too.
proc macro_clock_move {iterm pin target} {
  set net [$iterm getNet]
  set best $net
  set arrival [macro_clock_arrival $pin]
  if {$arrival eq ""} { return 0 }
  set best_error [expr {abs($arrival - $target)}]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set buffer [$driver getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} break
    set net [[$buffer findITerm A] getNet]
    if {$net eq "NULL"} break
    set arrival [macro_clock_arrival [get_pins "[$buffer getName]/A"]]
    if {$arrival eq ""} break
    set error [expr {abs($arrival - $target)}]
    if {$error < $best_error && [macro_clock_sinks $net] < 8} {
      set best $net
      set best_error $error
    }
    if {$arrival < $target} break
  }
  if {$best eq [$iterm getNet]} { return 0 }
  $iterm disconnect
  $iterm connect $best
  sta::worst_slack -max
  return 1
}

# TILE LEAD
# The mean clock arrival at the tile's port registers, from its routed
# database, at the slow corner. The fast corner's is logged beside it.
set lead_file [open $::env(MACRO_CLOCK_LEAD_TILE_FILE)]
set tile_latency [dict create]
foreach line [split [read $lead_file] "\n"] {
  if {[regexp {^tile_latency (slow|fast) ([0-9.]+) [0-9]+$} $line -> corner value]} {
    dict set tile_latency $corner $value
  }
}
close $lead_file
if {[dict size $tile_latency] != 2} {
  error "$::env(MACRO_CLOCK_LEAD_TILE_FILE) lacks the slow or fast tile latency"
}
set tile_lead [dict get $tile_latency slow]
puts [format "Tile lead %.3f ns (tile latency %.3f ns slow, %.3f ns fast)" $tile_lead \
  [dict get $tile_latency slow] [dict get $tile_latency fast]]

set block [ord::get_db_block]
set gates [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set inst
}]
set gated {}
foreach gate $gates { lappend gated {*}[macro_clock_gated_pins $gate] }
set gated_names [lmap pin $gated { get_full_name $pin }]
set ungated {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdf*"] -filter "name == CLK"] {
  if {[get_full_name $pin] ni $gated_names} { lappend ungated $pin }
}
set register_mean [macro_clock_mean $ungated]
puts [format "Mean clock arrival of %d ungated registers %.3f ns, of %d gated ones %.3f ns" \
  [llength $ungated] $register_mean [llength $gated] [macro_clock_mean $gated]]

# CLOCK GATES
set moved 0
foreach gate $gates {
  set pins [macro_clock_gated_pins $gate]
  set gate_pin [get_pins "[$gate getName]/CLK"]
  set gate_arrival [macro_clock_arrival $gate_pin]
  set mean [macro_clock_mean $pins]
  if {$gate_arrival eq "" || $mean eq ""} continue
  set target [expr {$register_mean - ($mean - $gate_arrival)}]
  incr moved [macro_clock_move [$gate findITerm CLK] $gate_pin $target]
}
puts "Clock gates moved up their branch: $moved of [llength $gates]"
puts [format "Mean clock arrival of gated registers after the move %.3f ns" [macro_clock_mean $gated]]

# SRAMS AND TILES
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_1P_*"] -filter "name == A_CLK || name == A_BIST_CLK"]
set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == tf_tile"] -filter "name == clk"]
macro_clock_report "Macro clock arrivals from the tree builder (slow corner)" \
  [concat $sram_pins $tile_pins] $register_mean

set moved 0
foreach {pins lead} [list $sram_pins $::env(MACRO_CLOCK_LEAD_SRAM) $tile_pins $tile_lead] {
  set target [expr {$register_mean - $lead}]
  foreach pin $pins {
    incr moved [macro_clock_move [sta::sta_to_db_pin $pin] $pin $target]
  }
}
puts "Macro clock pins moved up their branch: $moved"

# LOCKUP LATCHES
# The tree builder can hang a lockup on a trunk net far away, whose slew then
# breaks the clock limit. Such a latch goes to the nearest leaf net of the
# ungated tree with room for another pin.
set leaves [lmap net [$block getNets] {
  if {![regexp {^clknet_leaf_\d+_clk$} [$net getName]]} continue
  set net
}]
set moved 0
foreach latch [$block getInsts] {
  if {[[$latch getMaster] getName] ne "sg13g2_dllrq_1"} continue
  set gate [$latch findITerm GATE_N]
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
    if {[macro_clock_sinks $net] >= 8} continue
    set box [[[$net getFirstOutput] getInst] getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} continue
  $gate disconnect
  $gate connect $best
  incr moved
}
puts "Lockup latches moved to a leaf net: $moved"

estimate_parasitics -placement
# The stock length (1,388 um, from the Liberty slew) left a leaf net 2 mm
# wide in the road input block at 328 ps of slew at the typical corner,
# against the clock slew limit of 150 ps. Left free, the repair takes
# sg13g2_buf_16, twice the internal power of sg13g2_buf_8 with no need for
# its drive on these wires.
set_dont_use sg13g2_buf_16
repair_clock_nets -max_wire_length $::env(TOP_CLOCK_MAX_WIRE_UM)
estimate_parasitics -placement
sta::worst_slack -max
puts [format "After repair of the clock nets: ungated registers %.3f ns, gated ones %.3f ns" \
  [macro_clock_mean $ungated] [macro_clock_mean $gated]]
macro_clock_report "Macro clock arrivals after the first move (slow corner)" \
  [concat $sram_pins $tile_pins] [macro_clock_mean $ungated]

# SECOND PASS
# The repeaters that repair_clock_nets puts on the long wires of the first
# move made the tiles 0.5 ns and some SRAMs 0.5 ns later than their targets
# on top-r12, and left the registers of some clock gates 0.9 ns late. Each
# pin is moved again from the head of its repeater chain, to the net whose
# arrival is earlier than its target by the chain's delay, since the new
# wire gets repeaters of about the same length. The old chain is taken out.
proc macro_clock_chain_head {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set buffer [$driver getInst]
    if {![regexp {^(wire|max_length)\d+$} [$buffer getName]]} break
    set net [[$buffer findITerm A] getNet]
  }
  return $net
}

proc macro_clock_net_arrival {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  set inst [$driver getInst]
  return [macro_clock_arrival [get_pins "[$inst getName]/[[$driver getMTerm] getName]"]]
}

# Only the repeaters of a chain that a pin has left are candidates, and only
# once they drive nothing, since repair also names the repeaters of signal
# nets, such as those before the scan_out ports, wire*.
proc macro_clock_remove_dangling {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach name $::macro_clock_left {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL" && ([macro_clock_sinks $output] > 0 || [llength [$output getBTerms]] > 0)} continue
      odb::dbInst_destroy $inst
      if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbNet_destroy $output
      }
      incr removed
      set found 1
    }
  }
  return $removed
}

set ::macro_clock_left {}

proc macro_clock_second_move {iterm pin target} {
  set arrival [macro_clock_arrival $pin]
  if {$arrival eq ""} { return 0 }
  set head [macro_clock_chain_head $iterm]
  set net [$iterm getNet]
  while {$net ne $head} {
    set buffer [[$net getFirstOutput] getInst]
    lappend ::macro_clock_left [$buffer getName]
    set net [[$buffer findITerm A] getNet]
  }
  set head_arrival [macro_clock_net_arrival $head]
  set chain 0.0
  if {$head ne [$iterm getNet] && $head_arrival ne ""} {
    set chain [expr {$arrival - $head_arrival}]
  }
  if {abs($arrival - $target) < 0.08} { return 0 }
  if {$head ne [$iterm getNet]} {
    $iterm disconnect
    $iterm connect $head
    sta::worst_slack -max
  }
  macro_clock_move $iterm $pin [expr {$target - $chain}]
  return 1
}

set register_mean [macro_clock_mean $ungated]
set moved 0
foreach gate $gates {
  set pins [macro_clock_gated_pins $gate]
  set gate_pin [get_pins "[$gate getName]/CLK"]
  set gate_arrival [macro_clock_arrival $gate_pin]
  set mean [macro_clock_mean $pins]
  if {$gate_arrival eq "" || $mean eq ""} continue
  set target [expr {$register_mean - ($mean - $gate_arrival)}]
  incr moved [macro_clock_second_move [$gate findITerm CLK] $gate_pin $target]
}
foreach {pins lead} [list $sram_pins $::env(MACRO_CLOCK_LEAD_SRAM) $tile_pins $tile_lead] {
  set target [expr {$register_mean - $lead}]
  foreach pin $pins {
    incr moved [macro_clock_second_move [sta::sta_to_db_pin $pin] $pin $target]
  }
}
puts "Second pass: pins moved $moved, repeaters taken out [macro_clock_remove_dangling]"

estimate_parasitics -placement
repair_clock_nets -max_wire_length $::env(TOP_CLOCK_MAX_WIRE_UM)
unset_dont_use sg13g2_buf_16
estimate_parasitics -placement
sta::worst_slack -max
puts [format "After the second pass: ungated registers %.3f ns, gated ones %.3f ns" \
  [macro_clock_mean $ungated] [macro_clock_mean $gated]]
foreach gate $gates {
  set pins [macro_clock_gated_pins $gate]
  set mean [macro_clock_mean $pins]
  if {$mean eq ""} continue
  puts [format "  gate %-44s %4d registers  %+7.3f ns" [$gate getName] [llength $pins] \
    [expr {$mean - [macro_clock_mean $ungated]}]]
}
macro_clock_report "Macro clock arrivals after the second pass (slow corner)" \
  [concat $sram_pins $tile_pins] [macro_clock_mean $ungated]

