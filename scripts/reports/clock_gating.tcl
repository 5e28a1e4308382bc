set report clock_gating
source [file join [file dirname [info script]] netlist.tcl]

proc driver_of {pin} {
  set connected [$pin connected_pin_iterator]
  set driver ""
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_hierarchical]} continue
    if {[$other is_top_level_port]} {
      if {[get_property $other direction] eq "input"} {
        set driver $other
      }
      continue
    }
    if {[$other is_driver]} {
      set driver $other
    }
  }
  $connected finish
  return $driver
}

# The clock gates between a clock pin and the clk port, nearest first,
# through buffers and inverters. Any other cell on the way is an error.
# Results are kept by driver, since a clock tree has few of them.
set traced {}
proc gates_of {pin} {
  set driver [driver_of $pin]
  if {$driver eq ""} {
    return [list error "[get_full_name $pin] has no driver"]
  }
  set key [get_full_name $driver]
  if {[dict exists $::traced $key]} {
    return [dict get $::traced $key]
  }
  if {[$driver is_top_level_port]} {
    if {$key eq "clk"} {
      set result [list ok {}]
    } else {
      set result [list error "[get_full_name $pin] is clocked from the port $key"]
    }
  } else {
    set instance [$driver instance]
    set cell [$instance liberty_cell]
    if {[$cell is_buffer] || [$cell is_inverter]} {
      set result [gates_of [lindex [get_pins -of_objects $instance -filter "direction == input"] 0]]
    } elseif {[string match sg13g2_slgcp* [$cell name]]} {
      lassign [gates_of [lindex [get_pins -of_objects $instance -filter "lib_pin_name == CLK"] 0]] status gates
      set result [list $status [expr {$status eq "ok" ? [concat [list [get_full_name $instance]] $gates] : $gates}]]
    } else {
      set result [list error "[get_full_name $pin] is clocked through $key ([$cell name])"]
    }
  }
  dict set ::traced $key $result
  return $result
}

# CLOCK PINS
set groups {}
set errors {}
set gate_loads {}
set nested 0
foreach instance [get_cells -hierarchical *] {
  if {![$instance is_leaf]} continue
  set cell [cell_name $instance]
  if {[string match sg13g2_sdf* $cell] || [string match sg13g2_df* $cell]} {
    set kind flops
    set port CLK
  } elseif {[regexp {^sg13g2_dl[hl]} $cell]} {
    set kind latches
    set port [expr {[string match sg13g2_dll* $cell] ? "GATE_N" : "GATE"}]
  } elseif {[string match RM_IHPSG13_* $cell]} {
    set kind "SRAM clocks"
    set port A_CLK
  } else {
    continue
  }
  set pin [lindex [get_pins -of_objects $instance -filter "lib_pin_name == $port"] 0]
  if {$pin eq ""} {
    lappend errors "[get_full_name $instance] ($cell) has no $port pin"
    continue
  }
  lassign [gates_of $pin] status result
  if {$status ne "ok"} {
    lappend errors $result
    continue
  }
  set key [list [owner [get_full_name $instance]] $kind]
  if {![dict exists $groups $key]} {
    dict set groups $key {0 0}
  }
  lassign [dict get $groups $key] all gated
  incr all
  if {[llength $result]} {
    incr gated
    dict incr gate_loads [lindex $result 0]
    if {[llength $result] > 1} {
      incr nested
    }
  }
  dict set groups $key [list $all $gated]
}
if {![dict size $groups]} {
  fail "no registers in the netlist"
}

# REPORT
puts "\nRegisters behind a clock gate, $level"
puts [format "%-18s %-12s %8s %8s %8s" owner kind all gated share]
foreach owner [concat [list $level] $tiles] {
  foreach kind {flops latches "SRAM clocks"} {
    if {![dict exists $groups [list $owner $kind]]} continue
    lassign [dict get $groups [list $owner $kind]] all gated
    puts [format "%-18s %-12s %8d %8d %7.1f%%" $owner $kind $all $gated [expr {100.0 * $gated / $all}]]
  }
}
if {[llength $tiles]} {
  set all 0
  set gated 0
  foreach owner [concat [list $level] $tiles] {
    lassign [dict get $groups [list $owner flops]] owner_all owner_gated
    incr all $owner_all
    incr gated $owner_gated
  }
  puts [format "%-18s %-12s %8d %8d %7.1f%%" "all levels" flops $all $gated [expr {100.0 * $gated / $all}]]
}
if {$nested} {
  puts "$nested clock pins are behind more than one gate"
}

puts "\nClock gates and their registers"
puts [format "%-60s %8s" gate registers]
set unloaded 0
foreach gate [lsort -dictionary [lmap instance [get_cells -hierarchical *] {
    if {[$instance is_leaf] && [string match sg13g2_slgcp* [cell_name $instance]]} { get_full_name $instance } else continue }]] {
  set count [expr {[dict exists $gate_loads $gate] ? [dict get $gate_loads $gate] : 0}]
  if {!$count} {
    incr unloaded
  }
  if {[owner $gate] eq $level} {
    puts [format "%-60s %8d" $gate $count]
  }
}
if {$unloaded} {
  lappend errors "$unloaded clock gates drive no register"
}
puts ""

if {[llength $errors]} {
  foreach message [lrange $errors 0 19] {
    puts "Error: $message"
  }
  fail "[llength $errors] errors, the first: [lindex $errors 0]"
}
lassign [dict get $groups [list $level flops]] all gated
set own_gates 0
foreach gate [dict keys $gate_loads] {
  incr own_gates [expr {[owner $gate] eq $level}]
}
puts "$report $level: $gated of $all flops behind a clock gate, $own_gates gates with registers"
