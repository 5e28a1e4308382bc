source [file join [file dirname [info script]] common.tcl]

set handoff_step ports
set corner [setting HANDOFF_CORNER]
if {![dict exists $corner_names $corner]} {
  fail "HANDOFF_CORNER must be slow, typ or fast"
}
set corner_name [dict get $corner_names $corner]
set output [setting HANDOFF_PORTS]
set period [setting HANDOFF_PERIOD 8.316]
set load [setting HANDOFF_LOAD 0.020]
set view [expr {[info exists ::env(HANDOFF_VIEW)] ? $::env(HANDOFF_VIEW) : ""}]

# VIEW IN A WRAPPER
if {$view ne ""} {
  set handoff_step "ports $corner view"
  set wrapper [setting HANDOFF_WRAPPER]
  require_files [list $view $wrapper]
  strict "view $view" [list read_liberty $view]
  strict "wrapper" [list read_verilog $wrapper]
  strict "link" {link_design tf_top_wrapper}
  if {[llength [get_cells -hierarchical -filter "ref_name == tf_top"]] != 1} {
    fail "the wrapper holds no tf_top"
  }
}

# FLAT DESIGN
# As in flat timing, both levels' sign-off netlists are linked, and each
# tile gets the tile's SPEF under its instance. With HANDOFF_TILE_LIB the
# tiles are their timing views instead, as at the top's sign-off, which
# tells the top's own share of a difference from the tile view's.
if {$view eq ""} {
  set handoff_step "ports $corner flat"
  set signoff_dir [setting HANDOFF_SIGNOFF_DIR]
  set tile_lib [expr {[info exists ::env(HANDOFF_TILE_LIB)] ? $::env(HANDOFF_TILE_LIB) : ""}]
  if {$tile_lib ne ""} {
    set handoff_step "ports $corner tiles as views"
  }
  link_flat $corner $signoff_dir $tile_lib
}

# PORT CONSTRAINTS
# Every port is timed against the clock port alone, as write_timing_model
# does: zero input and output delays, no input driver, no uncertainty, no
# derate, one cycle. The output load is the one of the top's constraints.
# Their one exception at a port is kept, because rst_n has no hold
# requirement and the view has no hold arc for it.
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [get_clocks clk]
set data_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
set_input_delay 0.0 -clock clk $data_inputs
set_output_delay 0.0 -clock clk [all_outputs]
set_load $load [all_outputs]
set_false_path -hold -from [get_ports rst_n]
set_operating_conditions -analysis_type on_chip_variation

# PORT TIMES
# With zero port delays, an input needs data the period less its setup slack
# before the clock, and held for minus its hold slack after it. An output's
# clock-to-output time is the period less its setup slack (latest) and its
# hold slack (earliest). A port without a timed path is written as none.
proc port_time {value} {
  if {abs($value) > 1e6} {
    return none
  }
  return [format %.4f $value]
}

sta::worst_slack_cmd max
set table [open $output w]
puts $table "port\tdirection\tlate\tearly"
set count 0
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
  if {$port eq "clk"} {
    continue
  }
  set object [get_ports $port]
  set direction [get_property $object direction]
  set setup [get_property $object slack_max]
  set hold [get_property $object slack_min]
  if {$direction eq "input"} {
    set late [port_time [expr {$setup eq "" ? 1e30 : $period - $setup}]]
    set early [port_time [expr {$hold eq "" ? 1e30 : -$hold}]]
  } elseif {$direction eq "output"} {
    set late [port_time [expr {$setup eq "" ? 1e30 : $period - $setup}]]
    set early [port_time [expr {$hold eq "" ? 1e30 : $hold}]]
  } else {
    fail "port $port has direction $direction"
  }
  puts $table "$port\t$direction\t$late\t$early"
  incr count
}
close $table
if {$count < 2} {
  fail "only $count ports were timed"
}
puts "ports $corner: $count ports written to $output"
