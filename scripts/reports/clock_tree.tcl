# LOADING
# The design is loaded by flat timing's own script, run up to its slack
# section, so that both read the same libraries, netlists, parasitics and
# constraints and refuse the same faults. The tree is read in func mode.
set flat_script [file normalize [file join [file dirname [info script]] .. flat_timing.tcl]]
set ::env(FLAT_MODE) func
set ::env(FLAT_NO_SPEF) 0
if {![file isfile $flat_script]} {
  puts "Error: clock_tree: missing file $flat_script"
  exit 1
}
set handle [open $flat_script]
set text [read $handle]
close $handle
set cut [string first "\n# FLAT SLACK\n" $text]
if {$cut < 0} {
  puts "Error: clock_tree: $flat_script has no FLAT SLACK section"
  exit 1
}
info script $flat_script
eval [string range $text 0 $cut]

proc fail {message} {
  puts "Error: clock_tree $::corner: $message"
  exit 1
}

# Arrivals are nominal, as in sign-off's clock figures, so the derates are
# taken off again.
unset_timing_derate
find_timing

# Rising arrival of the clock's rising edge at a leaf pin, or an error text.
proc arrival_of {pin} {
  set vertex [lindex [$pin vertices] 0]
  if {$vertex eq ""} {
    return [list error "[get_full_name $pin] has no timing vertex"]
  }
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    return [list error "[get_full_name $pin] has no clock arrival"]
  }
  set tag [$path tag]
  if {![string match "* clk ^ (clock prop)*" $tag]} {
    return [list error "[get_full_name $pin] has no propagated rising clk arrival ($tag)"]
  }
  return [list ok [sta::time_sta_ui [$path arrival]]]
}

# SINKS
set groups {}
set errors {}
proc add {group pin} {
  lassign [arrival_of $pin] status value
  if {$status ne "ok"} {
    lappend ::errors $value
    return
  }
  dict lappend ::groups $group $value
}

proc owner {name} {
  foreach tile $::tiles {
    if {[string equal -length [string length $tile/] $tile/ $name]} {
      return $tile
    }
  }
  return tf_top
}

foreach instance [get_cells -hierarchical *] {
  if {![$instance is_leaf]} continue
  set cell [[$instance liberty_cell] name]
  set name [get_full_name $instance]
  set owner [owner $name]
  if {[string match sg13g2_sdf* $cell] || [string match sg13g2_df* $cell]} {
    set group [expr {$owner eq "tf_top" ? "top registers" : "$owner registers"}]
    set port CLK
  } elseif {[string match sg13g2_dll* $cell] && $owner eq "tf_top"} {
    set group "top lockup latches"
    set port GATE_N
  } elseif {[string match sg13g2_slgcp* $cell] && $owner eq "tf_top"} {
    set group "top clock gates"
    set port CLK
  } elseif {[string match RM_IHPSG13_* $cell]} {
    set group "SRAM clock pins"
    set port A_CLK
  } else {
    continue
  }
  set pin [lindex [get_pins -of_objects $instance -filter "lib_pin_name == $port"] 0]
  if {$pin eq ""} {
    lappend errors "$name ($cell) has no $port pin"
    continue
  }
  add $group $pin
}

# A tile's clk pin is hierarchical and has no arrival of its own, so the
# earliest of the cells that its net reaches inside the tile stands for it.
foreach tile $tiles {
  set first {}
  set connected [[get_pins $tile/clk] connected_pin_iterator]
  while {[$connected has_next]} {
    set pin [$connected next]
    if {![$pin is_hierarchical] && [$pin is_load] && [owner [get_full_name $pin]] eq $tile} {
      lassign [arrival_of $pin] status value
      if {$status ne "ok"} {
        lappend errors $value
      } elseif {![llength $first] || $value < [lindex $first 1]} {
        set first [list $pin $value]
      }
    }
  }
  $connected finish
  if {![llength $first]} {
    lappend errors "$tile/clk reaches no cell inside the tile"
    continue
  }
  dict lappend groups "tile clock pins" [lindex $first 1]
  puts "clock_tree: $tile/clk is taken at [get_full_name [lindex $first 0]]"
}

if {[llength $errors]} {
  foreach message [lrange $errors 0 19] {
    puts "Error: $message"
  }
  fail "[llength $errors] clock pins without an arrival, the first: [lindex $errors 0]"
}

# REPORT
proc statistics {values} {
  set sum [tcl::mathop::+ {*}$values]
  return [list [llength $values] [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

set tile_registers {}
foreach tile $tiles {
  lappend tile_registers {*}[dict get $groups "$tile registers"]
}
dict set groups "tile registers" $tile_registers
dict set groups "all registers" [concat [dict get $groups "top registers"] $tile_registers]
set rows [list "top registers" "top clock gates" "top lockup latches" "SRAM clock pins" "tile clock pins"]
foreach tile $tiles {
  lappend rows "$tile registers"
}
lappend rows "tile registers" "all registers"

foreach row $rows {
  if {![dict exists $groups $row]} {
    fail "no clock pins in the group $row"
  }
}
set reference [lindex [statistics [dict get $groups "top registers"]] 2]

puts "\nClock arrival from the clk port, func mode, $cell_corner, nominal (ns)"
puts [format "%-28s %6s %8s %8s %8s %8s %10s" sinks count min mean max skew "to top mean"]
foreach row $rows {
  lassign [statistics [dict get $groups $row]] count low mean high
  puts [format "%-28s %6d %8.3f %8.3f %8.3f %8.3f %+10.3f" $row $count $low $mean $high [expr {$high - $low}] [expr {$mean - $reference}]]
}
puts ""
lassign [statistics [dict get $groups "all registers"]] count low mean high
puts [format "clock_tree %s: %d registers, insertion delay %.3f to %.3f ns, skew %.3f ns" $corner $count $low $high [expr {$high - $low}]]
