proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "Error: view_compare $::way $::mode $::corner: $message"
  exit 1
}

proc time_text {value} {
  if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e6} {
    return none
  }
  return [format %.4f $value]
}

set project [file normalize [file join [file dirname [info script]] ..]]
set way [setting VIEW_WAY view]
set corner [setting VIEW_CORNER slow]
set mode [setting FLAT_MODE func]
set output [setting VIEW_OUTPUT ""]
set examples [setting VIEW_EXAMPLES {g_tile[0].u_tile/ctx_data[278]}]
set adjust [setting VIEW_FLAT_ADJUST ""]
set knobs [setting VIEW_TILE_KNOBS ""]
if {$way ni {view flat tile}} {
  fail "VIEW_WAY must be view, flat or tile"
}
if {$corner ni {slow fast}} {
  fail "VIEW_CORNER must be slow or fast"
}
if {$output eq ""} {
  fail "VIEW_OUTPUT names no file"
}
foreach step $adjust {
  if {$step ni {clock_derate data_derate} || $way ne "flat"} {
    fail "VIEW_FLAT_ADJUST takes clock_derate and data_derate, in flat sessions only"
  }
}
foreach knob $knobs {
  if {$knob ni {derate clock_slew data_slew} || $way ne "tile"} {
    fail "VIEW_TILE_KNOBS takes derate, clock_slew and data_slew, in tile sessions only"
  }
}

# FLAT SESSION
# The flat check itself loads the design, so both agree on every input. It
# always runs with parasitics here.
if {$way eq "flat"} {
  set ::env(FLAT_CORNER) $corner
  set ::env(FLAT_NO_SPEF) ""
  source $project/scripts/flat_timing.tcl
  proc fail {message} {
    puts "Error: view_compare $::way $::mode $::corner: $message"
    exit 1
  }
}

# VIEW SESSION
# As sign-off times the top: the tile is a cell of its Liberty view, and
# only the top's parasitics are read. The Liberty files are those of flat
# timing.
if {$way eq "view"} {
  set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
  set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
  set lib_dir [setting FLAT_LIB_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/lib]
  set view_dir [setting VIEW_TILE_LIB_DIR $project/build/flow/tf_tile/results/ihp-sg13g2/tf_tile/base]
  set libraries [list $lib_dir/sg13g2_stdcell_$cell_corner.lib]
  foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    lappend libraries $lib_dir/${sram}_$sram_corner.lib
  }
  lappend libraries $view_dir/tf_tile_$corner.lib

  set signoff_dir $project/build/signoff
  set top_netlist [setting FLAT_TOP_NETLIST $signoff_dir/tf_top/layout/final.v]
  set top_spef [setting FLAT_TOP_SPEF $signoff_dir/tf_top/parasitics/$cell_corner.spef]
  set sdc [setting FLAT_SDC $project/constraints/tf_top_$mode.sdc]
  set tile_count [setting FLAT_TILES 4]

  set missing 0
  foreach file [concat $libraries [list $top_netlist $top_spef $sdc]] {
    puts "view_compare input $file"
    if {![file isfile $file]} {
      puts "Error: missing file $file"
      incr missing
    }
  }
  if {$missing} {
    fail "$missing missing files"
  }

  # Any warning while reading stops the session, as in flat timing.
  proc strict {step script} {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $script} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed} {
      fail "$step: $message"
    }
    set warnings [regexp -all -line -inline {^Warning.*$} $text]
    if {[llength $warnings]} {
      fail "$step: [llength $warnings] warnings, the first: [lindex $warnings 0]"
    }
  }

  foreach library $libraries {
    strict "library $library" [list read_liberty $library]
  }
  strict "netlist" {
    read_verilog $top_netlist
    link_design tf_top
  }
  foreach instance [get_cells -hierarchical *] {
    if {[$instance is_leaf] && [$instance liberty_cell] eq "NULL"} {
      fail "instance [get_full_name $instance] has no cell"
    }
  }
  set tiles [lsort -dictionary [lmap tile [get_cells -hierarchical -filter "ref_name == tf_tile"] {get_full_name $tile}]]
  if {[llength $tiles] != $tile_count} {
    fail "found [llength $tiles] tf_tile instances, expected $tile_count"
  }

  strict "parasitics" [list read_spef $top_spef]

  # Every net at a tile pin must carry parasitics, or the view would be
  # timed against a lumped load.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found \d+ unannotated} $annotation]} {
    fail "report_parasitic_annotation gave no count"
  }
  set unannotated {}
  foreach line [split $annotation "\n"] {
    if {[regexp {^ (\S+)$} $line -> name]} {
      dict set unannotated $name 1
    }
  }
  foreach tile [get_cells -hierarchical -filter "ref_name == tf_tile"] {
    set iterator [$tile pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      if {[get_property $pin direction] eq "output" && [dict exists $unannotated [get_full_name $pin]]} {
        fail "the net of [get_full_name $pin] has no parasitics"
      }
    }
    $iterator finish
  }

  set clock_tree_built 1
  strict "constraints $sdc" [list source $sdc]
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
}

# TILE SESSION
# The tile alone, timed as write_timing_model timed it for the view: every
# input 0 ns after an ideal clock edge, no derate and no slew at the ports.
# A setup arc of the view is then the period less the setup slack, and a
# hold arc the negative hold slack, each the worst over the paths from its
# pin. The knobs add what flat timing has and the view lacks: the top's
# derates, and the slews that the top brings to the pins of one tile
# instance, read from a view session's output.
if {$way eq "tile"} {
  set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
  set lib_dir [setting FLAT_LIB_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/lib]
  set library $lib_dir/sg13g2_stdcell_$cell_corner.lib
  set tile_netlist [setting FLAT_TILE_NETLIST $project/build/signoff/tf_tile/layout/final.v]
  set tile_spef [setting VIEW_TILE_SPEF $project/build/flow/tf_tile/results/ihp-sg13g2/tf_tile/base/6_abstract.spef]
  set slews [setting VIEW_SLEWS ""]
  set instance [setting VIEW_INSTANCE {g_tile[0].u_tile}]
  set inputs [list $library $tile_netlist $tile_spef]
  if {"clock_slew" in $knobs || "data_slew" in $knobs} {
    lappend inputs $slews
  }
  foreach file $inputs {
    puts "view_compare input $file"
    if {![file isfile $file]} {
      fail "missing file $file"
    }
  }

  read_liberty $library
  read_verilog $tile_netlist
  link_design tf_tile
  read_spef $tile_spef
  set period 10.0
  create_clock -name clk -period $period [get_ports clk]
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation

  # As the top's SDC
  if {"derate" in $knobs} {
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late 1.05 -net_delay
  }

  set applied 0
  if {"clock_slew" in $knobs || "data_slew" in $knobs} {
    set channel [open $slews]
    foreach line [split [read $channel] "\n"] {
      lassign [split $line \t] kind row_instance port - - - - - - slew
      if {$row_instance ne $instance || $slew in {"" none}} {
        continue
      }
      if {($kind eq "clock" && "clock_slew" in $knobs) || ($kind eq "input" && "data_slew" in $knobs)} {
        set_input_transition $slew [get_ports $port]
        incr applied
      }
    }
    close $channel
    if {!$applied} {
      fail "no slew of $instance in $slews"
    }
  }
  set_input_delay 0 -clock clk [all_inputs -no_clocks]

  set channel [open $output.part w]
  puts $channel [join {kind port setup_arc hold_arc max_rise max_fall min_rise min_fall} \t]
  sta::worst_slack -max
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set pin [sta::get_port_pin $port]
    set direction [get_property $port direction]
    if {$name eq "clk"} {
      continue
    } elseif {$direction eq "input"} {
      set setup [get_property $pin slack_max]
      set hold [get_property $pin slack_min]
      if {[time_text $setup] ne "none"} {
        set setup [expr {$period - $setup}]
      }
      if {[time_text $hold] ne "none"} {
        set hold [expr {-$hold}]
      }
      set row [list input $name [time_text $setup] [time_text $hold] - - - -]
    } elseif {$direction eq "output"} {
      set row [list output $name - -]
      foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
        lappend row [time_text [get_property $pin $property]]
      }
    } else {
      continue
    }
    puts $channel [join $row \t]
  }
  puts $channel [join [list end tile $mode $corner $instance [join $knobs ,]] \t]
  close $channel
  file rename -force $output.part $output
  puts "view_compare tile $corner $instance [join $knobs ,]: done"
  exit 0
}

set tile_instances {}
foreach tile [get_cells -hierarchical -filter "ref_name == tf_tile"] {
  dict set tile_instances [get_full_name $tile] $tile
}
set tile_instances [lmap tile $tiles {dict get $tile_instances $tile}]

proc inside_pins {tile pin} {
  set prefix [get_full_name $tile]/
  set found {}
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[[$other instance] is_leaf] && [string equal -length [string length $prefix] $prefix [get_full_name $other]]} {
      lappend found $other
    }
  }
  $connected finish
  return $found
}

# FLAT WITHOUT DERATES INSIDE THE TILES
# For the explanation only. The view was written with no derate, so these
# steps set the derates of the cells and nets inside the tiles back to 1.
if {[llength $adjust]} {
  set leaf_cells [lmap cell [get_cells -hierarchical *] {
    if {![$cell is_leaf]} continue
    set cell
  }]
  set all_nets [get_nets -hierarchical *]
}
foreach step $adjust {
  puts "view_compare: flat adjusted by $step"
  set kind [dict get {clock_derate -clock data_derate -data} $step]
  foreach tile $tile_instances {
    set prefix [get_full_name $tile]/
    set cells [lmap cell $leaf_cells {
      if {![string equal -length [string length $prefix] $prefix [get_full_name $cell]]} continue
      set cell
    }]
    set nets [lmap net $all_nets {
      if {![string equal -length [string length $prefix] $prefix [get_full_name $net]]} continue
      set net
    }]
    if {![llength $cells] || ![llength $nets]} {
      fail "no cells or nets inside $prefix"
    }
    set_timing_derate $kind -cell_delay -early 1.0 $cells
    set_timing_derate $kind -cell_delay -late 1.0 $cells
    set_timing_derate $kind -net_delay -early 1.0 $nets
    set_timing_derate $kind -net_delay -late 1.0 $nets
  }
}

# PIN FIGURES
# Worst of some properties over pins, "" when none has a value.
proc worst {pins properties pick} {
  set best ""
  foreach pin $pins {
    foreach property $properties {
      set value [get_property $pin $property]
      if {![string is double -strict $value] || abs($value) > 1e6} {
        continue
      }
      if {$best eq "" || ($pick eq "min" && $value < $best) || ($pick eq "max" && $value > $best)} {
        set best $value
      }
    }
  }
  return $best
}

# Pins on the net outside every tile: the top's own loads of a tile output.
proc outside_loads {pin} {
  set found {}
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {![[$other instance] is_leaf] || [get_property $other direction] ne "input"} {
      continue
    }
    set name [get_full_name $other]
    set inside 0
    foreach tile $::tiles {
      if {[string equal -length [string length $tile/] $tile/ $name]} {
        set inside 1
      }
    }
    if {!$inside && [get_property [$other instance] ref_name] ne "tf_tile"} {
      lappend found $other
    }
  }
  $connected finish
  return $found
}

set_cmd_units -time ns
set channel [open $output.part w]
puts $channel [join {kind instance port setup hold arrival_max arrival_min pin_arrival_max pin_arrival_min slew_max pins} \t]
set started [clock seconds]
set late {arrival_max_rise arrival_max_fall}
set early {arrival_min_rise arrival_min_fall}
set slew {slew_max_rise slew_max_fall}
sta::worst_slack -max
foreach tile $tile_instances {
  set tile_name [get_full_name $tile]
  set iterator [$tile pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    set port [string range [get_full_name $pin] [string length $tile_name/] end]
    set direction [get_property $pin direction]
    if {$port in {VDD VSS}} {
      continue
    }
    if {$way eq "view"} {
      set near [list $pin]
    } else {
      set near [lmap other [inside_pins $tile $pin] {
        if {[get_property $other direction] ne $direction} continue
        set other
      }]
    }

    # Inputs are timed at the pin, or at the loads just inside it. An
    # output is timed at the top's loads, which are the same pins in both
    # sessions, and its own pin (the driver inside, when flat) is kept too.
    if {$direction eq "input" && $port eq "clk"} {
      set row [list clock $tile_name $port \
        [worst $near slack_max min] [worst $near slack_min min] \
        [worst $near arrival_max_rise max] [worst $near arrival_min_rise min] \
        [worst $near arrival_max_rise max] [worst $near arrival_min_rise min] \
        [worst $near slew_max_rise max] [llength $near]]
    } elseif {$direction eq "input"} {
      set row [list input $tile_name $port \
        [worst $near slack_max min] [worst $near slack_min min] \
        [worst $near $late max] [worst $near $early min] \
        [worst $near $late max] [worst $near $early min] \
        [worst $near $slew max] [llength $near]]
    } elseif {$direction eq "output"} {
      set loads [outside_loads $pin]
      set row [list output $tile_name $port \
        [worst $loads slack_max min] [worst $loads slack_min min] \
        [worst $loads $late max] [worst $loads $early min] \
        [worst $near $late max] [worst $near $early min] \
        [worst $loads $slew max] [llength $loads]]
    } else {
      continue
    }
    set text [lrange $row 0 2]
    foreach value [lrange $row 3 9] {
      lappend text [time_text $value]
    }
    lappend text [lindex $row 10]
    puts $channel [join $text \t]
  }
  $iterator finish
}
puts $channel "end\t$way\t$mode\t$corner\t[expr {[clock seconds] - $started}]"
close $channel
file rename -force $output.part $output
puts "view_compare: pin figures in $output"

# EXAMPLE PATHS
foreach example $examples {
  set pin [get_pins -quiet $example]
  if {![llength $pin]} {
    fail "example pin $example not found"
  }
  set to [expr {$way eq "view" && [get_property $pin direction] eq "input" ? "-to" : "-through"}]
  foreach side {min max} {
    puts "\nview_compare example $example $side"
    report_checks -path_delay $side $to $pin -format full_clock_expanded -fields {slew cap input_pins} -digits 4
  }
}
puts "view_compare $way $mode $corner: done"
