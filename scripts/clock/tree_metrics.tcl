# Clock tree figures of one database, for judging a tree at the CTS stage:
# cells of the tree by master, sinks per leaf net, insertion delay and the
# spread of register clock arrivals at each corner, clock slew at the typical
# corner, and the power of the tree's cells at the typical corner, with the
# signal activity of a sign-off run's workload where the net names match.
#
# Environment: TREE_ODB, TREE_SDC, TREE_CORNER (slow, typ or fast), TREE_LIBS
# (that corner's Liberty files, space-separated), TREE_ACTIVITY (a sign-off
# activity.tcl, or empty), TREE_RC (set_layer_rc script), TREE_OUT (report
# file). One corner a session: tree_metrics.sh runs the three.
# The tree is traced from each clock port through buffers, inverters and
# clock gates, in the database; sta gives the delays and powers.
proc ::tm_env {name {default ""}} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}

set ::tm_out [open [tm_env TREE_OUT /dev/stdout] w]
proc ::tm_put {args} { puts $::tm_out [join $args] ; flush $::tm_out }

foreach lib [tm_env TREE_LIBS] { read_liberty $lib }
read_db [tm_env TREE_ODB]
set block [ord::get_db_block]

# Trace the tree: a clock port's net, then through buffers, inverters and
# clock gates. Sinks are the clock pins of registers and macros.
proc ::tm_is_gate {master} { return [string match "*lgcp*" [$master getName]] }
proc ::tm_is_buf {master} {
  set n [$master getName]
  return [expr {[string match "*_buf_*" $n] || [string match "*_inv_*" $n] || [string match "*dlygate*" $n]}]
}
set ::tm_tree {}
set ::tm_gates {}
set ::tm_sinks {}
set ::tm_leaf_sinks {}
set todo {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] eq "clk"} { lappend todo [$bterm getNet] }
}
while {[llength $todo]} {
  set net [lindex $todo 0]
  set todo [lrange $todo 1 end]
  set nsinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[tm_is_gate $master]} {
      if {[$iterm getMTerm] ne "" && [[$iterm getMTerm] getName] ne "CLK"} continue
      lappend ::tm_gates $inst
      incr nsinks
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend todo [$out getNet] }
      }
    } elseif {[tm_is_buf $master]} {
      lappend ::tm_tree $inst
      incr nsinks
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend todo [$out getNet] }
      }
    } else {
      lappend ::tm_sinks $iterm
      incr nsinks
    }
  }
  lappend ::tm_leaf_sinks $nsinks
}

set count [dict create]
foreach inst $::tm_tree { dict incr count [[$inst getMaster] getName] }
tm_put "tree_cells [llength $::tm_tree]"
dict for {master n} $count { tm_put "tree_master $master $n" }
tm_put "clock_gates [llength $::tm_gates]"
tm_put "sinks [llength $::tm_sinks]"
set hist [dict create]
foreach n $::tm_leaf_sinks { dict incr hist [expr {$n > 8 ? "over8" : $n}] }
tm_put "clock_net_fanout_histogram [lsort -stride 2 -index 0 $hist]"

set hold 0
foreach inst [$block getInsts] {
  if {[string match "hold*" [$inst getName]]} { incr hold }
}
tm_put "hold_buffers $hold"

# Timing at this session's corner.
foreach corner [list [tm_env TREE_CORNER]] {
  set ::clock_tree_built 1
  read_sdc [tm_env TREE_SDC]
  source [tm_env TREE_RC]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set ::tm_missing 0
  set arrivals {}
  set worst_slew 0.0
  set worst_slew_pin none
  foreach iterm $::tm_sinks {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} { incr ::tm_missing; continue }
    set a [get_property $pin arrival_max_rise]
    if {$a eq "" || $a eq "INF" || $a eq "-INF"} continue
    lappend arrivals $a
    if {$corner eq "typ"} {
      set s [get_property $pin slew_max_rise]
      if {$s ne "" && $s > $worst_slew} {
        set worst_slew $s
        set worst_slew_pin [get_full_name $pin]
      }
    }
  }
  set arrivals [lsort -real $arrivals]
  set n [llength $arrivals]
  set sum 0.0
  foreach a $arrivals { set sum [expr {$sum + $a}] }
  tm_put [format "latency_%s min %.3f mean %.3f max %.3f spread %.3f pins %d" $corner \
    [lindex $arrivals 0] [expr {$sum / $n}] [lindex $arrivals end] \
    [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] $n]
  if {$::tm_missing} { tm_put "ERROR sink_pins_not_found $::tm_missing" }

  # Port registers: reached from a data input, or driving an output
  # through buffers. Their spread about the mean is what sign-off limits.
  set inputs [get_ports -quiet [lmap port [all_inputs] {
    set name [get_full_name $port]
    if {$name in {clk rst_n} || [string match scan_* $name]} continue
    set name
  }]]
  set port_registers [dict create]
  foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set iterm [sta::sta_to_db_pin [[$end path] pin]]
    if {$iterm ne "NULL"} { dict set port_registers [$iterm getInst] 1 }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [string match scan_* [$bterm getName]]} continue
    set net [$bterm getNet]
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      set driver [[$net getFirstOutput] getInst]
      if {[$driver findITerm CLK] ne "NULL"} {
        dict set port_registers $driver 1
        break
      }
      if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
      set net [[$driver findITerm A] getNet]
    }
  }
  set port_arrivals {}
  foreach inst [dict keys $port_registers] {
    if {[$inst findITerm CLK] eq "NULL"} continue
    set a [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise]
    if {$a ne "" && abs($a) < 1e3} { lappend port_arrivals $a }
  }
  if {[llength $port_arrivals]} {
    set port_arrivals [lsort -real $port_arrivals]
    set port_mean [expr {[tcl::mathop::+ {*}$port_arrivals] / [llength $port_arrivals]}]
    tm_put [format "port_skew_%s mean %.3f early %.3f late %.3f registers %d" $corner $port_mean \
      [expr {$port_mean - [lindex $port_arrivals 0]}] [expr {[lindex $port_arrivals end] - $port_mean}] \
      [llength $port_arrivals]]
    # Sign-off's port skew counts from the mean of all flops instead.
    set flop_arrivals {}
    foreach inst [$block getInsts] {
      if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
      set a [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise]
      if {$a ne "" && abs($a) < 1e3} { lappend flop_arrivals $a }
    }
    set flop_mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
    tm_put [format "port_skew_flops_%s mean %.3f early %.3f late %.3f flops %d" $corner $flop_mean \
      [expr {$flop_mean - [lindex $port_arrivals 0]}] [expr {[lindex $port_arrivals end] - $flop_mean}] \
      [llength $flop_arrivals]]
  }
  if {$corner eq "typ"} {
    tm_put [format "clock_slew_typ_ps %.1f %s" [expr {$worst_slew * 1000.0}] $worst_slew_pin]
    # Power at the typical corner.
    set act [tm_env TREE_ACTIVITY]
    set annotated 0
    if {$act ne ""} {
      namespace eval ::so {}
      source $act
      set period [expr {[get_property [lindex [all_clocks] 0] period] * 1e-9}]
      foreach {netname value} [array get ::so::activity] {
        set net [$block findNet $netname]
        if {$net eq "NULL"} continue
        lassign $value density duty
        foreach iterm [$net getITerms] {
          if {![$iterm isOutputSignal]} continue
          set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
          if {$pin eq "NULL" || $pin eq ""} continue
          set_power_activity -pins $pin -activity [expr {$density * $period}] -duty $duty
          incr annotated
        }
      }
    }
    tm_put "activity_pins $annotated"
    set scene [sta::cmd_scene]
    set tree_int 0.0; set tree_sw 0.0
    set dump [tm_env TREE_DUMP]
    if {$dump ne ""} { set dump [open $dump w] }
    foreach inst $::tm_tree {
      set i [sta::find_instance [$inst getName]]
      lassign [sta::instance_power $i $scene] pi ps pl pt
      if {$dump ne ""} {
        set fanout 0
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { set fanout [expr {[llength [[$out getNet] getITerms]] - 1}] }
        }
        puts $dump [join [list [$inst getName] [[$inst getMaster] getName] $fanout $pi $ps] \t]
      }
      set tree_int [expr {$tree_int + $pi}]
      set tree_sw [expr {$tree_sw + $ps}]
    }
    if {$dump ne ""} { close $dump }
    set gate_p 0.0
    foreach inst $::tm_gates {
      set i [sta::find_instance [$inst getName]]
      lassign [sta::instance_power $i $scene] pi ps pl pt
      set gate_p [expr {$gate_p + $pt}]
    }
    tm_put [format "tree_power_mw %.3f internal %.3f switching %.3f" \
      [expr {($tree_int + $tree_sw) * 1e3}] [expr {$tree_int * 1e3}] [expr {$tree_sw * 1e3}]]
    tm_put [format "gate_power_mw %.3f" [expr {$gate_p * 1e3}]]
  }
}
tm_put "done"
close $::tm_out
