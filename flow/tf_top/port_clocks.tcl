# PORT REGISTER CLOCKS
# Sign-off holds the registers on port paths, a clock gate on a port path
# among them, within 0.5 ns of the mean clock arrival of all the top's flops
# at every corner, the same mean from which the port budgets count. The
# top's port registers are the 128 road input words, on ungated leaves near
# the clock's entry at the north edge, and the 128 track output words behind
# the output clock gate, whose enable comes from track_ready, so that the
# gate is a port register as well. The gate and its words can both lie near
# the mean only if the branch between them is short. The procedures here
# find the port registers as sign-off's port budgets do, build the branch
# behind such a gate again, and move port registers' clocks with delay
# cells: the tree stage (clock_tree.tcl) puts them in, against the port
# registers' own mean with placement estimates, and the ECO (eco.tcl) takes
# out and puts in such cells against the mean of all flops on its
# extracted wires.

# Registers and clock gates that a data input reaches, and registers that
# drive an output through buffers, the scan chains' last flops among them.
# The scan inputs, the clock and the asynchronous reset are left out: their
# paths are false or bounded in sign-off's modes.
proc port_clock_registers {} {
  set block [ord::get_db_block]
  set inputs [get_ports -quiet [lmap port [all_inputs] {
    set name [get_full_name $port]
    if {$name in {clk rst_n} || [string match scan_* $name]} continue
    set name
  }]]
  set registers [dict create]
  foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set iterm [sta::sta_to_db_pin [[$end path] pin]]
    if {$iterm ne "NULL"} { dict set registers [$iterm getInst] 1 }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      set driver [[$net getFirstOutput] getInst]
      if {[$driver findITerm CLK] ne "NULL"} {
        dict set registers $driver 1
        break
      }
      if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
      set net [[$driver findITerm A] getNet]
    }
  }
  return [lmap inst [dict keys $registers] {
    if {[$inst findITerm CLK] eq "NULL"} continue
    set inst
  }]
}

proc port_clock_arrival {inst} {
  set arrival [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e3} { return "" }
  return $arrival
}

# Mean, earliest and latest arrival of the port registers; each line names
# the earliest and latest register.
proc port_clock_spread {registers title} {
  set arrivals {}
  foreach inst $registers {
    set arrival [port_clock_arrival $inst]
    if {$arrival ne ""} { lappend arrivals [list $arrival $inst] }
  }
  if {[llength $arrivals] == 0} { error "port_clock_spread: no port register is timed" }
  set sorted [lsort -real -index 0 $arrivals]
  set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals { lindex $item 0 }]] / [llength $arrivals]}]
  lassign [lindex $sorted 0] first first_inst
  lassign [lindex $sorted end] last last_inst
  puts [format "%s: %d port registers, mean %.3f ns, earliest %.3f (%+.3f, %s), latest %.3f (%+.3f, %s)" \
    $title [llength $arrivals] $mean $first [expr {$first - $mean}] [$first_inst getName] \
    $last [expr {$last - $mean}] [$last_inst getName]]
  return [list $mean $arrivals]
}

# Clock gates among the port registers.
proc port_clock_gates {registers} {
  lmap inst $registers {
    if {![string match *lgcp* [[$inst getMaster] getName]]} continue
    set inst
  }
}

# Groups of at most eight, split in halves across the longer side, each
# half holding whole groups. Items are {x y payload}.
proc port_clock_groups {items {size 8}} {
  if {[llength $items] <= $size} { return [list $items] }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $items]
  set groups [expr {([llength $items] + $size - 1) / $size}]
  set first [expr {(($groups + 1) / 2) * $size}]
  if {$first >= [llength $items]} { set first [expr {[llength $items] / 2}] }
  return [concat [port_clock_groups [lrange $sorted 0 [expr {$first - 1}]] $size] \
    [port_clock_groups [lrange $sorted $first end] $size]]
}

# One buffer for each group of the given input pins of a net, at the
# group's centre.
proc port_clock_buffer_groups {iterms cell prefix size} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set items [lmap iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $iterm
  }]
  set made {}
  foreach group [port_clock_groups $items $size] {
    set pins [lmap item $group {
      set iterm [lindex $item 2]
      sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }]
    set x [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group]}]
    set name ${prefix}_$::port_clock_count
    incr ::port_clock_count
    set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -load_pins $pins \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net]]
    [[$inst findITerm X] getNet] setSigType CLOCK
    lappend made $inst
  }
  return $made
}
set ::port_clock_count 0
# The cells of a rebuilt branch; scripts/clock/port_try.tcl sets others
# for a try.
if {![info exists ::port_clock_leaf_cell]} { set ::port_clock_leaf_cell sg13g2_buf_8 }
if {![info exists ::port_clock_mid_cell]} { set ::port_clock_mid_cell sg13g2_buf_16 }
if {![info exists ::port_clock_mid_group]} { set ::port_clock_mid_group 8 }
if {![info exists ::port_clock_leaf_group]} { set ::port_clock_leaf_group 8 }
if {![info exists ::port_clock_root_cell]} { set ::port_clock_root_cell sg13g2_buf_16 }

# The branch behind a clock gate whose registers are port registers, built
# again: leaves of sg13g2_buf_8 for groups of up to eight registers, split
# by place, sg13g2_buf_16 above them for groups of up to
# port_clock_mid_group leaves, and one sg13g2_buf_16 beside the gate, so
# that the gate, the kit's weakest clock driver, drives one short wire. The
# tree builder's buffers behind the gate are taken out.
proc port_clock_rebuild_branch {gate} {
  set block [ord::get_db_block]
  set gate_net [[$gate findITerm GCLK] getNet]
  set buffers {}
  set inner {}
  set sinks {}
  set nets [list $gate_net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
        lappend buffers $load
        set output [[$load findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
          lappend inner $output
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  foreach iterm $sinks {
    if {[$iterm getNet] eq $gate_net} continue
    $iterm disconnect
    $iterm connect $gate_net
  }
  foreach buffer $buffers {
    odb::dbInst_destroy $buffer
  }
  foreach net $inner {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    } else {
      error "port_clock_rebuild_branch: net [$net getName] behind [$gate getName] still connected"
    }
  }
  set leaves [port_clock_buffer_groups $sinks $::port_clock_leaf_cell portclk_leaf $::port_clock_leaf_group]
  set levels 0
  set loads [lmap inst $leaves { $inst findITerm A }]
  while {[llength $loads] > 8} {
    set mids [port_clock_buffer_groups $loads $::port_clock_mid_cell portclk_mid $::port_clock_mid_group]
    set loads [lmap inst $mids { $inst findITerm A }]
    incr levels
  }
  if {$::port_clock_root_cell ne ""} {
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    lassign [[$gate findITerm GCLK] getAvgXY] found x y
    set name portclk_root_$::port_clock_count
    incr ::port_clock_count
    set root [sta::sta_to_db_inst [insert_buffer -buffer_cell $::port_clock_root_cell \
      -load_pins [lmap iterm $loads { sta::find_pin "[[$iterm getInst] getName]/A" }] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $name -net_name ${name}_net]]
    [[$root findITerm X] getNet] setSigType CLOCK
    incr levels
  }
  puts [format "Branch of %s built again: %d sinks, %d leaves, %d levels above them, %d buffers taken out" \
    [$gate getName] [llength $sinks] [llength $leaves] $levels [llength $buffers]]
}

# Instances whose clock pins a clock gate reaches through buffers.
proc port_clock_gated {gate} {
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
        lappend nets [[$load findITerm X] getNet]
      } else {
        lappend found $load
      }
    }
  }
  return $found
}

# A buffer that drives register clock pins alone: delaying it moves no clock
# gate, macro or later branch.
proc port_clock_register_leaf {driver} {
  if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} { return 0 }
  foreach iterm [[[$driver findITerm X] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[[$iterm getMTerm] getName] ne "CLK" || ![string match sg13g2_sdf* $master]} { return 0 }
  }
  return 1
}

# Delay cells that cover `short` ns at the slow corner, from the ones that
# the tree builder does not use: sg13g2_buf_1 about 0.16 ns,
# sg13g2_dlygate4sd1_1 0.27 ns and sg13g2_dlygate4sd2_1 0.35 ns, the last
# repeated for more.
proc port_clock_delay_cells {short} {
  set cells {}
  while {$short > 0.45} {
    lappend cells sg13g2_dlygate4sd2_1
    set short [expr {$short - 0.35}]
  }
  set best ""
  set best_error 1e9
  foreach {cell delay} {sg13g2_buf_1 0.16 sg13g2_dlygate4sd1_1 0.27 sg13g2_dlygate4sd2_1 0.35} {
    if {abs($delay - $short) < $best_error} {
      set best $cell
      set best_error [expr {abs($delay - $short)}]
    }
  }
  if {$short > 0.05} { lappend cells $best }
  return $cells
}

# Port registers and port gates that come more than `window` before the
# mean get delay cells, the mean being the port registers' own or, with
# `reference` flops, that of all flops (port_clock_flop_mean): a leaf that drives registers alone gets them
# ahead of its buffer, for the earliest port register on it; a gate, or a
# register on a net that drives more than registers, gets them ahead of its
# own clock pin. Each round aims 0.05 ns inside the window, and the mean
# moves with the delays, so up to six rounds run. A register that comes
# more than `window` after the mean is reported. With `estimate` set the
# wires are estimated again after each round, as at the tree stage; the ECO
# keeps its extracted ones. Returns the cells put in.
proc port_clock_balance {registers window prefix estimate {reference port}} {
  set inserted 0
  for {set round 1} {$round <= 6} {incr round} {
    lassign [port_clock_spread $registers "Port registers, balance round $round"] mean arrivals
    if {$reference eq "flops"} {
      set mean [port_clock_flop_mean]
      puts [format "Mean clock arrival of all flops %.3f ns" $mean]
    }
    set short_of [dict create]
    set late 0
    foreach item $arrivals {
      lassign $item arrival inst
      if {$arrival > $mean + $window} { incr late }
      set short [expr {$mean - $window + 0.05 - $arrival}]
      if {$arrival >= $mean - $window} continue
      set clock [$inst findITerm CLK]
      set driver [[[$clock getNet] getFirstOutput] getInst]
      if {![string match *lgcp* [[$inst getMaster] getName]] && [port_clock_register_leaf $driver]} {
        set pin "[$driver getName]/A"
      } else {
        set pin "[$inst getName]/CLK"
      }
      if {![dict exists $short_of $pin] || [dict get $short_of $pin] < $short} {
        dict set short_of $pin $short
      }
    }
    puts "Round $round: [dict size $short_of] clock pins to delay, $late port registers over $window ns late"
    if {[dict size $short_of] == 0} break
    dict for {pin short} $short_of {
      # Ahead of a gate's or a register's own clock pin, the last cell is
      # an sg13g2_buf_4 (about 0.1 ns), which keeps the pin's slew within
      # the clock's limit.
      set cells [port_clock_delay_cells $short]
      if {![string match */A $pin]} {
        set cells [concat [port_clock_delay_cells [expr {$short - 0.10}]] sg13g2_buf_4]
      }
      foreach cell $cells {
        set name ${prefix}_$::port_clock_count
        incr ::port_clock_count
        set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell \
          -load_pins [list [sta::find_pin $pin]] -buffer_name $name -net_name ${name}_net]]
        [[$inst findITerm X] getNet] setSigType CLOCK
        incr inserted
      }
    }
    if {$estimate} { estimate_parasitics -placement }
  }
  puts "Delay cells ahead of early port registers: $inserted"
  return $inserted
}

# Mean clock arrival of all the top's flops, the reference of sign-off's
# port budgets and of its port skew.
proc port_clock_flop_mean {} {
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set arrival [port_clock_arrival $inst]
    if {$arrival eq ""} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} { error "port_clock_flop_mean: no flop is timed" }
  return [expr {$total / $count}]
}

# Delay cells that the tree stage put in (portclk_delay_*) on the way from
# the clock root to an instance's clock pin, through buffers and clock
# gates, nearest first.
proc port_clock_upstream_delays {inst} {
  set found {}
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64 && $iterm ne "NULL"} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match *lgcp* $master]} {
      set iterm [$cell findITerm CLK]
    } elseif {[$cell findITerm A] ne "NULL" && [$cell findITerm X] ne "NULL"} {
      if {[string match *portclk_delay_* [$cell getName]] && ![string match *eco_portclk* [$cell getName]]} {
        lappend found $cell
      }
      set iterm [$cell findITerm A]
    } else {
      break
    }
  }
  return $found
}

# Instances whose clock pins a cell's output reaches through buffers and
# clock gates.
proc port_clock_downstream {cell} {
  set found {}
  set nets [list [[$cell findITerm X] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match *lgcp* $master]} {
        lappend found $load
        lappend nets [[$load findITerm GCLK] getNet]
      } elseif {[$load findITerm A] ne "NULL" && [$load findITerm X] ne "NULL" && [[$iterm getMTerm] getName] eq "A"} {
        lappend nets [[$load findITerm X] getNet]
      } else {
        lappend found $load
      }
    }
  }
  return $found
}

# A delay cell taken out: its loads go to its input net, which is routed
# again (port_clock_reroute).
set ::port_clock_reroute {}
proc port_clock_remove {cell} {
  set input [[$cell findITerm A] getNet]
  set output [[$cell findITerm X] getNet]
  set loads [lmap iterm [$output getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  odb::dbInst_destroy $cell
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
    odb::dbNet_destroy $output
  }
  lappend ::port_clock_reroute $input
}

# The ECO's balance, against the mean of all flops on extracted wires. A
# port register or port gate more than `window` after that mean has the
# tree stage's delay cells on its way from the root taken out, one at a
# time, each where it most lowers the largest distance from the mean among
# the port registers behind it; those before the mean get delay cells
# (port_clock_balance). Returns the cells taken out.
proc port_clock_settle {registers window prefix} {
  set removed 0
  for {set step 0} {$step < 12} {incr step} {
    set mean [port_clock_flop_mean]
    set offset [dict create]
    foreach inst $registers {
      set arrival [port_clock_arrival $inst]
      if {$arrival ne ""} { dict set offset $inst [expr {$arrival - $mean}] }
    }
    set candidates [dict create]
    dict for {inst value} $offset {
      if {$value <= $window} continue
      foreach cell [port_clock_upstream_delays $inst] { dict set candidates $cell 1 }
    }
    set best ""
    set best_gain 0.01
    foreach cell [dict keys $candidates] {
      set delay [expr {[get_property [sta::find_pin "[$cell getName]/X"] arrival_max_rise] -
        [get_property [sta::find_pin "[$cell getName]/A"] arrival_max_rise]}]
      set before 0.0
      set after 0.0
      foreach inst [port_clock_downstream $cell] {
        if {![dict exists $offset $inst]} continue
        set value [dict get $offset $inst]
        set before [expr {max($before, abs($value))}]
        set after [expr {max($after, abs($value - $delay))}]
      }
      if {$before - $after > $best_gain} {
        set best $cell
        set best_gain [expr {$before - $after}]
      }
    }
    if {$best eq ""} break
    puts [format "Delay cell %s taken out: largest distance from the mean behind it %.3f ns less" \
      [$best getName] $best_gain]
    port_clock_remove $best
    incr removed
  }
  puts "Delay cells of the tree stage taken out: $removed"
  return $removed
}
