set report scan_chains
source [file join [file dirname [info script]] netlist.tcl]

# Leaf loads of a driver pin, through buffers and inverters, each with the
# number of inverters on the way. An output port counts as a load.
proc loads_of {driver} {
  set loads {}
  set pending [list [list $driver 0]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item pin inversions
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {$other eq $pin || [$other is_hierarchical]} continue
      if {[$other is_top_level_port]} {
        if {[get_property $other direction] eq "output"} {
          lappend loads [list $other $inversions]
        }
        continue
      }
      if {![$other is_load]} continue
      set instance [$other instance]
      set cell [$instance liberty_cell]
      if {[$cell is_buffer] || [$cell is_inverter]} {
        set step [expr {[$cell is_inverter] ? 1 : 0}]
        foreach output [get_pins -of_objects $instance -filter "direction == output"] {
          lappend pending [list $output [expr {$inversions + $step}]]
        }
        continue
      }
      lappend loads [list $other $inversions]
    }
    $connected finish
  }
  return $loads
}

proc is_scan_flop {instance} {
  return [string match sg13g2_sdf* [cell_name $instance]]
}

proc is_lockup {instance} {
  return [string match sg13g2_dllrq* [cell_name $instance]]
}

# The next element of a chain is the load on its scan data: the scan input
# of a scan flop, the data input of a lockup latch, or a scan_out port.
proc scan_loads {driver} {
  set found {}
  foreach item [loads_of $driver] {
    lassign $item pin inversions
    if {[$pin is_top_level_port]} {
      if {[string match scan_out* [get_full_name $pin]]} {
        lappend found [list $pin $inversions]
      }
      continue
    }
    set instance [$pin instance]
    set port [get_property $pin lib_pin_name]
    if {([is_scan_flop $instance] && $port eq "SCD") || ([is_lockup $instance] && $port eq "D")} {
      lappend found [list $pin $inversions]
    }
  }
  return $found
}

# REGISTERS
set flops {}
set latches {}
foreach instance [get_cells -hierarchical *] {
  if {![$instance is_leaf]} continue
  set cell [cell_name $instance]
  if {[string match RM_IHPSG13_* $cell]} continue
  if {[string match sg13g2_sdf* $cell] || [string match sg13g2_df* $cell]} {
    lappend flops $instance
  } elseif {[regexp {^sg13g2_dl[hl]} $cell]} {
    lappend latches $instance
  }
}
if {![llength $flops]} {
  fail "no flops in the netlist"
}
puts "$report $level: [llength $flops] flops, [llength $latches] latches, tiles: [join $tiles {, }]"

# SCAN ENABLE
set enabled {}
set scan_enable [get_ports -quiet scan_en]
if {![llength $scan_enable]} {
  fail "no scan_en port"
}
foreach item [loads_of [sta::get_port_pin $scan_enable]] {
  set pin [lindex $item 0]
  if {![$pin is_top_level_port] && [get_property $pin lib_pin_name] eq "SCE"} {
    dict set enabled [get_full_name [$pin instance]] 1
  }
}

# CHAINS
set errors {}
set chained {}
set chain_rows {}
set inputs [lsort -dictionary [lmap port [get_ports -quiet scan_in*] {get_full_name $port}]]
if {![llength $inputs]} {
  fail "no scan_in ports"
}
foreach input $inputs {
  if {![regexp {^scan_in\[(\d+)\]$} $input -> chain]} {
    fail "scan input $input is not scan_in\[N\]"
  }
  set driver [sta::get_port_pin [get_ports $input]]
  set runs {}
  set length 0
  set inversions 0
  set end ""
  while {1} {
    set next [scan_loads $driver]
    if {[llength $next] != 1} {
      set from [get_full_name $driver]
      if {![llength $next]} {
        lappend errors "chain $chain stops after $length elements at $from, whose output reaches no scan input"
      } else {
        lappend errors "chain $chain forks at $from into [join [lmap item $next {get_full_name [lindex $item 0]}] {, }]"
      }
      break
    }
    lassign [lindex $next 0] pin steps
    incr inversions $steps
    if {[$pin is_top_level_port]} {
      set end [get_full_name $pin]
      break
    }
    set instance [$pin instance]
    set name [get_full_name $instance]
    if {[dict exists $chained $name]} {
      lappend errors "chain $chain loops back to $name"
      break
    }
    dict set chained $name $chain
    incr length
    if {[is_scan_flop $instance] && ![dict exists $enabled $name]} {
      lappend errors "chain $chain: the scan enable of $name is not driven from scan_en"
    }

    # Runs of elements of one kind and owner, for the chain's outline.
    set kind [expr {[is_lockup $instance] ? "lockup" : [owner $name]}]
    if {[llength $runs] && [lindex $runs end 0] eq $kind} {
      lset runs end 1 [expr {[lindex $runs end 1] + 1}]
    } else {
      lappend runs [list $kind 1]
    }
    set driver [lindex [get_pins -of_objects $instance -filter "lib_pin_name == Q"] 0]
    if {$driver eq ""} {
      lappend errors "chain $chain: $name has no Q pin"
      break
    }
  }
  if {$end ne "" && $end ne "scan_out\[$chain\]"} {
    lappend errors "chain $chain from $input ends at $end"
  }
  lappend chain_rows [list $chain $length $inversions $end [join [lmap run $runs {join $run " "}] ", "]]
}

# FLOPS OFF THE CHAINS
# Each one needs a line in the exception list, with its reason.
set exception_file [setting SCAN_EXCEPTIONS $project/scripts/reports/scan_exceptions.txt]
if {![file isfile $exception_file]} {
  fail "missing file $exception_file"
}
set exceptions {}
set handle [open $exception_file]
set number 0
while {[gets $handle line] >= 0} {
  incr number
  if {[regexp {^\s*(#.*)?$} $line]} continue
  if {![regexp {^(\S+)\s+(\S+)\s+(\S.*)$} $line -> exception_level pattern reason]} {
    fail "$exception_file line $number: unparsed line"
  }
  if {$exception_level eq $level} {
    lappend exceptions [list $pattern $reason 0]
  }
}
close $handle

set unchained_rows {}
foreach instance [concat $flops $latches] {
  set name [get_full_name $instance]
  if {[dict exists $chained $name]} continue
  set reason ""
  for {set index 0} {$index < [llength $exceptions]} {incr index} {
    lassign [lindex $exceptions $index] pattern text count
    if {[string match $pattern $name]} {
      set reason $text
      lset exceptions $index 2 [expr {$count + 1}]
      break
    }
  }
  if {$reason eq ""} {
    lappend errors "$name ([cell_name $instance]) is on no chain and has no reason"
    set reason "none"
  }
  lappend unchained_rows [list $name [cell_name $instance] $reason]
}
foreach exception $exceptions {
  lassign $exception pattern reason count
  if {!$count} {
    lappend errors "the exception $pattern matches no flop off the chains"
  }
}

# REPORT
puts "\nScan chains of $level"
puts [format "%-6s %7s %10s %-14s  %s" chain length inversions end outline]
foreach row $chain_rows {
  lassign $row chain length inversions end outline
  puts [format "%-6s %7d %10d %-14s  %s" $chain $length $inversions [expr {$end eq "" ? "broken" : $end}] $outline]
}

puts "\nRegisters on a chain"
puts [format "%-18s %-8s %8s %8s %8s" owner kind all chained off]
foreach owner [concat [list $level] $tiles] {
  foreach {kind group} [list flops $flops latches $latches] {
    set all 0
    set on 0
    foreach instance $group {
      set name [get_full_name $instance]
      if {[owner $name] ne $owner} continue
      incr all
      incr on [dict exists $chained $name]
    }
    if {$all} {
      puts [format "%-18s %-8s %8d %8d %8d" $owner $kind $all $on [expr {$all - $on}]]
    }
  }
}

puts "\nRegisters on no chain"
if {![llength $unchained_rows]} {
  puts "none"
}
foreach row $unchained_rows {
  lassign $row name cell reason
  puts [format "%-50s %-18s %s" $name $cell $reason]
}
puts ""

if {[llength $errors]} {
  foreach message [lrange $errors 0 19] {
    puts "Error: $message"
  }
  fail "[llength $errors] errors, the first: [lindex $errors 0]"
}
puts "$report $level: [llength $chain_rows] chains, [dict size $chained] registers on them, [llength $unchained_rows] off them with a reason"
