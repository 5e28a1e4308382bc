# TARGETS
# A level's entry names the checks that apply to it. A new check is a proc
# named check_KEY that reads the entry's value for KEY.
set targets [dict create]
dict set targets tf_tile {
  die_area {0 0 1637.76 725.76}
  core_area {4.80 3.78 1632.96 721.98}
  start_utilization_pct {57 59}
  pin_edges {north}
  pin_layers {Metal2 Metal4}
  supply_pin_layers {Metal5}
  max_routing_layer Metal4
  grid_layers {Metal1 Metal4 Metal5}
  track_pitches {Metal1 Metal2 Metal3 Metal4 Metal5}
  macros 0
  scan_chains 4
}

set passed 0
set failed 0
proc verdict {name ok text} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $text"
  } else {
    incr failed
    puts "FAIL $name: $text"
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc rect_um {rect} {
  return [list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
}

proc same_rect {left right} {
  foreach a $left b $right {
    if {abs($a - $b) > 0.005} { return 0 }
  }
  return 1
}

proc first_few {names} {
  set shown [lrange $names 0 9]
  if {[llength $names] > 10} { lappend shown "and [expr {[llength $names] - 10}] more" }
  return [join $shown ", "]
}

# OUTLINE
proc check_die_area {block target} {
  set die [rect_um [$block getDieArea]]
  verdict die_area [same_rect $die $target] "die is {$die} um, the target is {$target}"
}

proc check_core_area {block target} {
  set core [rect_um [$block getCoreArea]]
  verdict core_area [same_rect $core $target] "core is {$core} um, the target is {$target}"
}

# CELLS
# Cell area over the core less the macros, without fill, taps and diodes.
proc utilization {block} {
  lassign [rect_um [$block getCoreArea]] core_left core_bottom core_right core_top
  set area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lassign [rect_um [$inst getBBox]] left bottom right top
      set width [expr {min($right, $core_right) - max($left, $core_left)}]
      set height [expr {min($top, $core_top) - max($bottom, $core_bottom)}]
      if {$width > 0 && $height > 0} { set macro_area [expr {$macro_area + $width * $height}] }
      continue
    }
    if {[is_physical_only_master $master]} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
  set free_area [expr {$core_area - $macro_area}]
  set percent [expr {$free_area > 0 ? 100.0 * $area / $free_area : 1e9}]
  return [list $percent [format "cells %.0f um2 over a core of %.0f um2 less %.0f um2 of macros is %.2f%%" \
    $area $core_area $macro_area $percent]]
}

proc check_utilization_pct {block target} {
  lassign $target low high
  lassign [utilization $block] percent text
  verdict utilization_pct [expr {$percent >= $low && $percent <= $high}] "$text, the target is $low to $high%"
}

# The specification sets the tile's utilization at the start of placement,
# so it is read from the database that placement starts from, whatever
# stage is checked.
proc check_start_utilization_pct {block target} {
  lassign $target low high
  lassign [utilization $::start_block] percent text
  verdict start_utilization_pct [expr {$percent >= $low && $percent <= $high}] \
    "$::start_stage: $text, the target is $low to $high%"
}

proc check_macros {block target} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend names [$inst getName] }
  }
  verdict macros [expr {[llength $names] == $target}] \
    "[llength $names] macros, the target is $target [first_few $names]"
}

# PINS
proc pin_edge {die box} {
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

# One line for each port or bus: its pin count, edges and layers.
proc show_port_groups {block} {
  set die [$block getDieArea]
  set groups [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    regsub {\[[0-9]+\]$} [$bterm getName] {} group
    set edge unplaced
    set layer none
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] in {NONE UNPLACED}} continue
      foreach box [$bpin getBoxes] {
        set edge [pin_edge $die $box]
        set layer [[$box getTechLayer] getName]
      }
    }
    dict lappend groups $group "$edge $layer"
  }
  foreach group [lsort -dictionary [dict keys $groups]] {
    set places [dict get $groups $group]
    set edges [lsort -unique [lmap place $places { lindex $place 0 }]]
    set layers [lsort -unique [lmap place $places { lindex $place 1 }]]
    puts [format "  %-12s %4d pins on %-6s %s" $group [llength $places] [join $edges ,] [join $layers ,]]
  }
}

proc check_pin_edges {block target} {
  show_port_groups $block
  set die [$block getDieArea]
  set counts [dict create]
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set edge unplaced
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] in {NONE UNPLACED}} continue
      foreach box [$bpin getBoxes] { set edge [pin_edge $die $box] }
    }
    dict incr counts $edge
    if {$edge ni $target} { lappend wrong "[$bterm getName] ($edge)" }
  }
  verdict pin_edges [expr {[llength $wrong] == 0}] \
    "signal pins by edge {$counts}, allowed {$target} [first_few $wrong]"
}

proc pin_layers_of {block supply} {
  set layers [dict create]
  foreach bterm [$block getBTerms] {
    set is_supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    if {$is_supply != $supply} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend layers [[$box getTechLayer] getName] [$bterm getName]
      }
    }
  }
  return $layers
}

proc check_pin_layers {block target} {
  set wrong {}
  set summary {}
  dict for {layer names} [pin_layers_of $block 0] {
    lappend summary "$layer [llength [lsort -unique $names]]"
    if {$layer ni $target} { lappend wrong {*}[lsort -unique $names] }
  }
  verdict pin_layers [expr {[llength $wrong] == 0 && [llength $summary] > 0}] \
    "signal pins by layer {[join $summary {, }]}, allowed {$target} [first_few $wrong]"
}

proc check_supply_pin_layers {block target} {
  set layers [pin_layers_of $block 1]
  set found [lsort [dict keys $layers]]
  set nets [lsort -unique [concat {*}[dict values $layers]]]
  verdict supply_pin_layers [expr {$found eq [lsort $target] && [llength $nets] >= 2}] \
    "supply pins of {$nets} on {$found}, the target is {$target}"
}

# ROUTING
proc check_max_routing_layer {block target} {
  set setting $::env(MAX_ROUTING_LAYER)
  set layer [$block getMaxRoutingLayer]
  set stored [[[[ord::get_db] getTech] findRoutingLayer $layer] getName]
  verdict max_routing_layer [expr {$setting eq $target && $stored eq $target}] \
    "MAX_ROUTING_LAYER is $setting and the database holds $stored, the target is $target"
}

proc check_track_pitches {block target} {
  set wrong {}
  foreach name $target {
    set layer [[[ord::get_db] getTech] findLayer $name]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
      lappend wrong "$name has no tracks"
      continue
    }
    lassign [$grid getGridPatternX 0] x_origin x_count x_step
    lassign [$grid getGridPatternY 0] y_origin y_count y_step
    if {[um $x_step] != 0.48 || [um $y_step] != 0.42} {
      lappend wrong "$name [um $x_step] x [um $y_step]"
    }
  }
  verdict track_pitches [expr {[llength $wrong] == 0}] \
    "x pitch 0.48 and y pitch 0.42 um on {$target} [first_few $wrong]"
}

# POWER GRID
proc check_grid_layers {block target} {
  set layers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  verdict grid_layers [expr {$layers eq [lsort $target]}] \
    "supply wires on {$layers}, the target is {$target}"
}

# SCAN
# A chain is followed from its scan_in port through buffers and inverters
# to the next element: a scan flop's SCD pin, a lockup latch's D pin, a
# block's scan_in pin (whose own chain leads to the matching scan_out), or
# a scan_out port.
proc is_scan_flop {master} {
  return [expr {[$master findMTerm SCD] ne "NULL"}]
}

proc signal_terms {master direction} {
  set found {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq $direction} { lappend found $mterm }
  }
  return $found
}

proc is_repeater {master} {
  return [expr {![$master isBlock] && [llength [signal_terms $master INPUT]] == 1 &&
                [llength [signal_terms $master OUTPUT]] == 1}]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend nets $net }
  }
  return $nets
}

proc chain_successors {nets depth} {
  set found {}
  if {$depth > 64} { return $found }
  foreach net $nets {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [$mterm getName]
      if {[$master isBlock]} {
        if {[string match scan_in* $pin]} { lappend found [list block $iterm] }
      } elseif {[is_scan_flop $master]} {
        if {$pin eq "SCD"} { lappend found [list flop $inst] }
      } elseif {[string match sg13g2_dl\[hl\]* [$master getName]]} {
        if {$pin eq "D"} { lappend found [list latch $inst] }
      } elseif {[is_repeater $master]} {
        lappend found {*}[chain_successors [output_nets $inst] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

proc net_name {nets} {
  return [join [lmap net $nets { $net getName }] ", "]
}

proc check_scan_chains {block target} {
  set inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    $bterm getName
  }]]
  set outputs [lmap bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} continue
    $bterm getName
  }]
  set limit [llength [$block getInsts]]
  set wrong {}
  set summary {}
  foreach input $inputs {
    set counts [dict create flop 0 latch 0 block 0]
    set nets [list [[$block findBTerm $input] getNet]]
    set expected [string map {scan_in scan_out} $input]
    set steps 0
    while {1} {
      if {[lindex $nets 0] in {"" NULL}} {
        lappend wrong "$input stops after [dict get $counts flop] flops at an unconnected pin"
        break
      }
      set next [chain_successors $nets 0]
      if {[llength $next] != 1} {
        set reached [lmap item $next { [lindex $item 1] getName }]
        lappend wrong [format "%s %s after %d flops at net %s %s" $input \
          [expr {[llength $next] ? "forks" : "stops"}] [dict get $counts flop] [net_name $nets] [first_few $reached]]
        break
      }
      lassign [lindex $next 0] kind object
      if {$kind eq "port"} {
        if {[$object getName] ne $expected} { lappend wrong "$input ends at [$object getName]" }
        break
      }
      set inst [expr {$kind eq "block" ? [$object getInst] : $object}]
      if {[info exists on_chain($object)] || [incr steps] > $limit} {
        lappend wrong "$input loops at [$inst getName]"
        break
      }
      set on_chain($object) $input
      dict incr counts $kind
      if {$kind eq "block"} {
        set pin [string map {scan_in scan_out} [[$object getMTerm] getName]]
        set out [$inst findITerm $pin]
        set nets [list [expr {$out eq "NULL" ? "NULL" : [$out getNet]}]]
      } else {
        set nets [output_nets $inst]
      }
    }
    set line "[dict get $counts flop]"
    if {[dict get $counts block] || [dict get $counts latch]} {
      append line " with [dict get $counts block] blocks and [dict get $counts latch] latches"
    }
    lappend summary $line
  }
  set stray 0
  foreach inst [$block getInsts] {
    if {[is_scan_flop [$inst getMaster]] && ![info exists on_chain($inst)]} { incr stray }
  }
  if {$stray} { lappend wrong "$stray scan flops on no chain" }
  set ok [expr {[llength $inputs] == $target && [llength $outputs] == $target && [llength $wrong] == 0}]
  verdict scan_chains $ok \
    "[llength $inputs] scan inputs and [llength $outputs] outputs, the target is $target, flops by chain {[join $summary {, }]} [first_few $wrong]"
}

# ROUTED WIRES
# Every signal wire, via and patch is held to the top layer, from the
# router's wires and any special wiring of signal nets.
proc check_signal_layers {block target} {
  set tech [ord::get_db_tech]
  set top_level [[$tech findLayer $target] getRoutingLevel]
  set decoder [odb::dbWireDecoder]
  set routed 0
  set highest 0
  set above [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set layers {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr routed
      $decoder begin $wire
      while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_VIA} {
          lappend layers [[$decoder getVia] getTopLayer]
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
          lappend layers [[$decoder getTechVia] getTopLayer]
        } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                                $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_RECT]} {
          lappend layers [$decoder getLayer]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          lappend layers [$via getTopLayer]
        } else {
          lappend layers [$box getTechLayer]
        }
      }
    }
    foreach layer [lsort -unique $layers] {
      set level [$layer getRoutingLevel]
      if {$level > $highest} {
        set highest $level
        set highest_name [$layer getName]
      }
      if {$level > $top_level} { dict lappend above [$layer getName] [$net getName] }
    }
  }
  set text [format "%d routed signal nets, the highest on %s, the target is at most %s" $routed \
    [expr {$highest ? $highest_name : "none"}] $target]
  dict for {layer names} $above {
    append text [format ", %d nets on %s: %s" [llength $names] $layer [first_few $names]]
  }
  verdict signal_layers [expr {$routed > 0 && [dict size $above] == 0}] $text
}

# TOP LEVEL
# The entry and the checks below hold tf_top to its floorplan: the bands of
# macros and their orientations, the keep-outs at their edges, the tile
# channels, the pin groups and their layers, and the grid. The top has no
# utilization target of its own, so its cells are only held below the
# placement density of 60% over the core less the macros.
dict set targets tf_top {
  die_area {0 0 6700.32 1489.32}
  core_area {4.80 3.78 6695.52 1485.54}
  macros 17
  macro_orientations {
    RM_IHPSG13_1P_512x64_c2_bm_bist {R0 7 MX 2}
    RM_IHPSG13_1P_256x64_c2_bm_bist {MX 4}
    tf_tile {R0 4}
  }
  sram_pin_edges {140 160}
  macro_keepouts {2.4 2.5}
  tile_channels {60 60}
  channel_blockages soft
  pin_sides {
    clk north road_* north
    track_* south
    rst_n west scan_* west bist_* west
  }
  pin_layers {Metal2 Metal3 Metal4}
  track_pin_layers {Metal2 Metal4}
  track_pins_in_channel 60
  north_pins_on_gap 5
  supply_pin_layers {TopMetal2}
  max_routing_layer Metal5
  grid_layers {Metal1 Metal5 TopMetal1 TopMetal2}
  macro_supplies {VDD! VDD VDDARRAY! VDD VSS! VSS VDD VDD VSS VSS}
  track_pitches {Metal1 Metal2 Metal3 Metal4 Metal5}
  utilization_pct {0 60}
  channel_widths {
    tile_gaps {0 60}
    macro_gaps {28.8 {}}
    bands {B {200 {}} A {140 160}}
  }
  scan_chains 8
}

# Checks of routed wires and the routed utilization bounds (plan,
# Floorplan and routing) join at the routing and final stages.
set routed_targets [dict create \
  tf_tile {signal_layers Metal4 utilization_pct {57 72}} \
  tf_top {signal_layers Metal5 utilization_pct {0 60}}]

proc placed_macros {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend found $inst }
  }
  return $found
}

proc check_macro_orientations {block target} {
  set counts [dict create]
  foreach inst [placed_macros $block] {
    dict incr counts "[[$inst getMaster] getName] [$inst getOrient]"
  }
  set wrong {}
  dict for {master orients} $target {
    dict for {orient count} $orients {
      set found [expr {[dict exists $counts "$master $orient"] ? [dict get $counts "$master $orient"] : 0}]
      if {$found != $count} { lappend wrong "$master $orient: $found, not $count" }
      dict unset counts "$master $orient"
    }
  }
  dict for {key count} $counts { lappend wrong "$key: $count, not expected" }
  verdict macro_orientations [expr {[llength $wrong] == 0}] \
    "[llength $wrong] masters or orientations off the target [first_few $wrong]"
}

# The SRAMs in R0 face down and those in MX face up. Every pin edge of a
# row must be on one line, and the two lines bound channel A.
proc check_sram_pin_edges {block target} {
  lassign $target low high
  set down {}
  set up {}
  foreach inst [placed_macros $block] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    set box [rect_um [$inst getBBox]]
    if {[$inst getOrient] eq "R0"} { lappend down [lindex $box 1] } else { lappend up [lindex $box 3] }
  }
  set down [lsort -unique -real $down]
  set up [lsort -unique -real $up]
  set ok [expr {[llength $down] == 1 && [llength $up] == 1}]
  set channel [expr {$ok ? [lindex $down 0] - [lindex $up 0] : 0}]
  set ok [expr {$ok && $channel >= $low && $channel <= $high}]
  verdict sram_pin_edges $ok [format "pin edges of row 1 at {%s} and of row 2 at {%s} um, channel A %.2f um, the target is %s to %s" \
    $down $up $channel $low $high]
}

# No row may come nearer a macro than the keep-out, in x and in y.
proc check_macro_keepouts {block target} {
  lassign $target keep_x keep_y
  set wrong {}
  foreach inst [placed_macros $block] {
    lassign [rect_um [$inst getBBox]] left bottom right top
    foreach row [$block getRows] {
      lassign [rect_um [$row getBBox]] row_left row_bottom row_right row_top
      if {$row_right > $left - $keep_x + 0.005 && $row_left < $right + $keep_x - 0.005 &&
          $row_top > $bottom - $keep_y + 0.005 && $row_bottom < $top + $keep_y - 0.005} {
        lappend wrong "[$row getName] at [$inst getName]"
      }
    }
  }
  verdict macro_keepouts [expr {[llength $wrong] == 0}] \
    "rows within $keep_x um (x) or $keep_y um (y) of a macro: [llength $wrong] [first_few $wrong]"
}

proc tile_boxes {block} {
  set boxes {}
  foreach inst [placed_macros $block] {
    if {[[$inst getMaster] getName] eq "tf_tile"} { lappend boxes [rect_um [$inst getBBox]] }
  }
  return [lsort -real -index 0 $boxes]
}

proc tile_gaps {block} {
  set boxes [tile_boxes $block]
  set gaps {}
  foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
    lappend gaps [list [lindex $left 2] [lindex $right 0] [lindex $left 1] [lindex $left 3]]
  }
  return $gaps
}

# Every channel between neighbouring tiles is at most the first figure, and
# the widest, which carries the track output, is at least the second.
proc check_tile_channels {block target} {
  lassign $target most widest
  set widths [lmap gap [tile_gaps $block] { format %.2f [expr {[lindex $gap 1] - [lindex $gap 0]}] }]
  set ok [expr {[llength $widths] > 0}]
  if {$ok} {
    set ok [expr {[tcl::mathfunc::max {*}$widths] <= $most + 0.005 &&
                  [tcl::mathfunc::max {*}$widths] >= $widest - 0.005}]
  }
  verdict tile_channels $ok "channels between tiles {$widths} um, at most $most, the widest at least $widest"
}

# Placed macros in bands that overlap in y, south to north, each sorted
# west to east as {left bottom right top master}.
proc macro_bands {block} {
  set boxes [lmap inst [placed_macros $block] {
    concat [rect_um [$inst getBBox]] [list [[$inst getMaster] getName]]
  }]
  set bands {}
  set band {}
  set band_top -1e9
  foreach box [lsort -real -index 1 $boxes] {
    if {[llength $band] && [lindex $box 1] >= $band_top} {
      lappend bands [lsort -real -index 0 $band]
      set band {}
      set band_top -1e9
    }
    lappend band $box
    set band_top [expr {max($band_top, [lindex $box 3])}]
  }
  if {[llength $band]} { lappend bands [lsort -real -index 0 $band] }
  return $bands
}

proc within {value range} {
  lassign $range low high
  return [expr {$value >= $low - 0.005 && ($high eq "" || $value <= $high + 0.005)}]
}

# Every gap between neighbours in a band is measured, and so is the
# vertical channel between each pair of bands, at its narrowest and widest
# over the macros that face each other. The bands are named south to north.
proc check_channel_widths {block target} {
  set bands [macro_bands $block]
  set names [dict keys [dict get $target bands]]
  set wrong {}
  if {[llength $bands] != [llength $names] + 1} {
    lappend wrong "[llength $bands] bands of macros, not [expr {[llength $names] + 1}]"
  }
  set measured 0
  foreach band $bands {
    set widths {}
    foreach left [lrange $band 0 end-1] right [lrange $band 1 end] {
      set width [expr {[lindex $right 0] - [lindex $left 2]}]
      lappend widths [format %.2f $width]
      incr measured
      set kind [expr {[lindex $left 4] eq "tf_tile" && [lindex $right 4] eq "tf_tile" ? "tile_gaps" : "macro_gaps"}]
      if {![within $width [dict get $target $kind]]} {
        lappend wrong [format "%s gap %.2f um at x %.2f" [string range $kind 0 end-5] $width [lindex $left 2]]
      }
    }
    puts [format "  band %.2f to %.2f um: %d macros, gaps {%s} um" \
      [tcl::mathfunc::min {*}[lmap box $band { lindex $box 1 }]] \
      [tcl::mathfunc::max {*}[lmap box $band { lindex $box 3 }]] [llength $band] $widths]
  }
  foreach lower [lrange $bands 0 end-1] upper [lrange $bands 1 end] name $names {
    if {$name eq ""} break
    set heights {}
    foreach below $lower {
      foreach above $upper {
        if {[lindex $below 2] <= [lindex $above 0] || [lindex $above 2] <= [lindex $below 0]} continue
        lappend heights [expr {[lindex $above 1] - [lindex $below 3]}]
      }
    }
    if {[llength $heights] == 0} {
      lappend wrong "channel $name has no macros facing each other"
      continue
    }
    incr measured
    set narrowest [tcl::mathfunc::min {*}$heights]
    set widest [tcl::mathfunc::max {*}$heights]
    puts [format "  channel %s: %.2f to %.2f um high" $name $narrowest $widest]
    if {![within $narrowest [dict get $target bands $name]]} {
      lappend wrong [format "channel %s %.2f um" $name $narrowest]
    }
  }
  verdict channel_widths [expr {[llength $wrong] == 0 && $measured > 0}] \
    "$measured channels measured, [llength $wrong] off the target [first_few $wrong]"
}

proc check_channel_blockages {block target} {
  set missing {}
  foreach gap [tile_gaps $block] {
    lassign $gap left right bottom top
    set covered 0
    foreach blockage [$block getBlockages] {
      if {[$blockage isSoft] != ($target eq "soft")} continue
      lassign [rect_um [$blockage getBBox]] x1 y1 x2 y2
      if {$x1 <= $left + 0.005 && $x2 >= $right - 0.005 && $y1 <= $bottom + 0.005 && $y2 >= $top - 0.005} {
        set covered 1
      }
    }
    if {!$covered} { lappend missing [format "%.2f to %.2f" $left $right] }
  }
  verdict channel_blockages [expr {[llength $missing] == 0 && [llength [tile_gaps $block]] > 0}] \
    "tile channels without a $target placement blockage: [llength $missing] [first_few $missing]"
}

proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] in {NONE UNPLACED}} continue
    foreach box [$bpin getBoxes] { return $box }
  }
  return ""
}

proc check_pin_sides {block target} {
  show_port_groups $block
  set die [$block getDieArea]
  set wrong {}
  set unmatched {}
  set counts [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set wanted ""
    foreach {pattern edge} $target {
      if {[string match $pattern $name]} { set wanted $edge; break }
    }
    if {$wanted eq ""} { lappend unmatched $name; continue }
    set box [pin_box $bterm]
    set edge [expr {$box eq "" ? "unplaced" : [pin_edge $die $box]}]
    dict incr counts $edge
    if {$edge ne $wanted} { lappend wrong "$name ($edge, not $wanted)" }
  }
  verdict pin_sides [expr {[llength $wrong] == 0 && [llength $unmatched] == 0}] \
    "signal pins by edge {$counts} [first_few [concat $wrong $unmatched]]"
}

proc track_pins {block} {
  set found {}
  foreach bterm [$block getBTerms] {
    if {[string match track_* [$bterm getName]]} { lappend found $bterm }
  }
  return $found
}

proc check_track_pin_layers {block target} {
  set counts [dict create]
  foreach bterm [track_pins $block] {
    set box [pin_box $bterm]
    if {$box ne ""} { dict incr counts [[$box getTechLayer] getName] }
  }
  verdict track_pin_layers [expr {[lsort [dict keys $counts]] eq [lsort $target]}] \
    "track pins by layer {$counts}, the target is both of {$target}"
}

# The track pins lie inside the widest tile channel, which is at most the
# given width.
proc check_track_pins_in_channel {block target} {
  set widest {0 0 0 0}
  foreach gap [tile_gaps $block] {
    if {[lindex $gap 1] - [lindex $gap 0] > [lindex $widest 1] - [lindex $widest 0]} { set widest $gap }
  }
  lassign $widest left right
  set outside {}
  set xs {}
  foreach bterm [track_pins $block] {
    set box [pin_box $bterm]
    if {$box eq ""} { lappend outside [$bterm getName]; continue }
    set x1 [um [$box xMin]]
    set x2 [um [$box xMax]]
    lappend xs $x1 $x2
    if {$x1 < $left || $x2 > $right} { lappend outside [$bterm getName] }
  }
  set ok [expr {[llength $outside] == 0 && [llength $xs] > 0 && $right - $left <= $target + 0.005}]
  set span [expr {[llength $xs] ? [format "%.2f to %.2f" [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]] : "none"}]
  verdict track_pins_in_channel $ok \
    [format "track pins span %s um in the channel from %.2f to %.2f um (at most %s wide) %s" \
      $span $left $right $target [first_few $outside]]
}

# The centre of the north pins lies within the tolerance of the centre of
# the widest gap in SRAM row 1, not of the die.
proc check_north_pins_on_gap {block target} {
  set boxes {}
  foreach inst [placed_macros $block] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]] && [$inst getOrient] eq "R0"} {
      lappend boxes [rect_um [$inst getBBox]]
    }
  }
  set boxes [lsort -real -index 0 $boxes]
  set gap {0 0}
  foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
    if {[lindex $right 0] - [lindex $left 2] > [lindex $gap 1] - [lindex $gap 0]} {
      set gap [list [lindex $left 2] [lindex $right 0]]
    }
  }
  set die [$block getDieArea]
  set xs {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [pin_box $bterm]
    if {$box ne "" && [pin_edge $die $box] eq "north"} { lappend xs [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}] }
  }
  set gap_centre [expr {([lindex $gap 0] + [lindex $gap 1]) / 2}]
  set pin_centre [expr {[llength $xs] ? ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 : -1e9}]
  verdict north_pins_on_gap [expr {abs($pin_centre - $gap_centre) <= $target}] \
    [format "north pins centred at %.2f um, the row 1 gap at %.2f um, within %s um" $pin_centre $gap_centre $target]
}

# Each macro supply pin, by name, is on the given net.
proc check_macro_supplies {block target} {
  set wrong {}
  set seen 0
  foreach inst [placed_macros $block] {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![dict exists $target $pin]} continue
      incr seen
      set net [$iterm getNet]
      set name [expr {$net eq "NULL" ? "none" : [$net getName]}]
      if {$name ne [dict get $target $pin]} { lappend wrong "[$inst getName]/$pin on $name" }
    }
  }
  verdict macro_supplies [expr {[llength $wrong] == 0 && $seen > 0}] \
    "$seen macro supply pins, [llength $wrong] on the wrong net [first_few $wrong]"
}

# SELF-TEST FAULTS
# CHECK_FAULT plants one fault in the loaded database, never in its file,
# so that a self-test can see the matching check fail.
proc plant_fault {block fault} {
  switch $fault {
    signal_above_top_layer {
      set tech [ord::get_db_tech]
      set level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
      set layer [$tech findRoutingLayer [expr {$level + 1}]]
      set net [odb::dbNet_create $block check_fault]
      set encoder [odb::dbWireEncoder]
      $encoder begin [odb::dbWire_create $net]
      $encoder newPath $layer ROUTED
      set core [$block getCoreArea]
      $encoder addPoint [$core xMin] [$core yMin]
      $encoder addPoint [expr {[$core xMin] + 10000}] [$core yMin]
      $encoder end
      puts "Fault planted: net check_fault with a wire on [$layer getName]"
    }
    broken_scan_chain {
      foreach inst [$block getInsts] {
        if {![is_scan_flop [$inst getMaster]]} continue
        set iterm [$inst findITerm SCD]
        if {[$iterm getNet] eq "NULL"} continue
        $iterm disconnect
        puts "Fault planted: SCD of [$inst getName] disconnected"
        return
      }
      error "no connected scan flop to break"
    }
    cells_added {
      add_cells $block 3.0
    }
    cells_added_at_start {
      add_cells $::start_block 2.0
    }
    row_near_macro {
      foreach inst [placed_macros $block] {
        if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
        set row [lindex [$block getRows] 0]
        set box [$inst getBBox]
        set y [expr {[$box yMax] + [ord::microns_to_dbu 2.0]}]
        odb::dbRow_create $block check_fault [$row getSite] [$box xMin] $y R0 HORIZONTAL 10 [[$row getSite] getWidth]
        puts [format "Fault planted: row check_fault 2.0 um above %s" [$inst getName]]
        return
      }
      error "no SRAM to plant a row beside"
    }
    default {
      error "unknown fault $fault"
    }
  }
}

# Unplaced buffers of the given share of the core, which the utilization
# counts wherever they stand.
proc add_cells {block percent} {
  set master [[$block getDataBase] findMaster sg13g2_buf_16]
  lassign [rect_um [$block getCoreArea]] left bottom right top
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set count [expr {int(ceil($percent / 100.0 * ($right - $left) * ($top - $bottom) / $area))}]
  for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_create $block $master check_fault_$index
  }
  puts "Fault planted: $count cells of [$master getName] added to [$block getName]"
}

# RUN
source $::env(SCRIPTS_DIR)/util.tcl
set design $::env(DESIGN_NAME)
set stage $::env(CHECK_STAGE)
set database $::env(RESULTS_DIR)/$stage.odb
if {![dict exists $targets $design]} {
  puts "FAIL targets: no floorplan targets for $design"
  exit 1
}
if {![file exists $database]} {
  puts "FAIL database: $database does not exist"
  exit 1
}
read_db $database
set block [ord::get_db_block]
puts "Floorplan check of $design on $database"

set checks [dict get $targets $design]
if {[string match {[56]_*} $stage]} {
  set checks [dict merge $checks [dict get $routed_targets $design]]
}

set start_stage 2_floorplan
if {[dict exists $checks start_utilization_pct]} {
  set start_database $::env(RESULTS_DIR)/$start_stage.odb
  if {![file exists $start_database]} {
    puts "FAIL database: $start_database does not exist"
    exit 1
  }
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $start_database
  set start_block [[$start_db getChip] getBlock]
}

if {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) ne ""} {
  plant_fault $block $::env(CHECK_FAULT)
}

dict for {key target} $checks {
  if {[catch { check_$key $block $target } message]} {
    verdict $key 0 "the check could not run: $message"
  }
}

puts "check_floorplan: $passed passed, $failed failed"
if {$failed} { exit 1 }
