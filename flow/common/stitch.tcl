# Scan flops are cut into SCAN_CHAINS equal slices and each slice is
# stitched in 20 um stripes, alternating direction. At the tile the slices
# are taken by x and run from scan_in[c] through a port buffer to the tied
# scan_out[c], which a buffer beside the port then drives.
#
# At the top the RTL already joins scan_in[c] to its tile chains, lockups and
# a tail flop that drives scan_out[c]. Each segment follows the tail flop
# there, so that only scan_out[c] changes. Its slice is a band by y, stitched
# in upright stripes from the right edge towards the scan ports on the left.
#
# A tail flop takes its data input as scan input, so that it shifts for
# either value of scan_en, and joins no segment. Reset synchronizer flops
# (STITCH_SYNC_PATTERN) head chain 0, so that no chain ends on a first
# stage.
#
# ORFS sources this file inside a procedure, so the procedures below take
# everything as arguments.

proc stitch_is_scan_flop {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

# Port buffering comes before this step, so the path to the port may run
# through a few buffers.
proc stitch_drives_scan_out {inst} {
  set net [[$inst findITerm Q] getNet]
  for {set depth 0} {$depth < 6 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} { return 1 }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
        set next [[$load findITerm X] getNet]
      }
    }
    set net $next
  }
  return 0
}

proc stitch_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Q net of a flop, created if the output is unconnected.
proc stitch_q_net {block inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# A buffer of the ports' drive strength beside a port's pin.
proc stitch_port_buffer {block port name} {
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set buffer [odb::dbInst_create $block $master $name]
  set box [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The net after a port's input buffer, with a buffer added where there is none.
proc stitch_chain_head {block port name} {
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_port"]
    $port connect $net
  }
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {[llength $loads] == 1} {
    set load [[lindex $loads 0] getInst]
    if {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
      return [[$load findITerm X] getNet]
    }
  }
  set buffer [stitch_port_buffer $block $port "${name}_buffer"]
  set head [odb::dbNet_create $block "${name}_buffered"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $head
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $head
  return $head
}

# The RTL tail flop that drives a scan_out port, through port buffers.
proc stitch_tail_flop {port} {
  set net [$port getNet]
  for {set depth 0} {$depth < 6 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[stitch_is_scan_flop $inst]} { return $inst }
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  return "NULL"
}

# Serpentine order of a slice: stripes of the stripe axis, the other axis
# rising in even stripes and falling in odd ones.
proc stitch_order {slice axis stripe_dbu edge} {
  set ordered {}
  foreach item $slice {
    lassign $item x y inst
    if {$axis eq "x"} {
      set band [expr {$y / $stripe_dbu}]
      set key [expr {$band % 2 ? -$x : $x}]
    } else {
      set band [expr {($edge - $x) / $stripe_dbu}]
      set key [expr {$band % 2 ? -$y : $y}]
    }
    lappend ordered [list $band $key $inst]
  }
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]
  return [lmap item $ordered { lindex $item 2 }]
}

# A tied scan_out port driven from the chain through a buffer beside it.
proc stitch_drive_tied_port {block out_port previous c} {
  set tied [$out_port getNet]
  $out_port disconnect
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      $iterm disconnect
      set loaded 0
      foreach other [$driver getITerms] {
        set net [$other getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { set loaded 1 }
      }
      if {!$loaded} { odb::dbInst_destroy $driver }
    }
    if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  set driven [odb::dbNet_create $block "scan_out_${c}_port"]
  $out_port connect $driven
  set buffer [stitch_port_buffer $block $out_port "scan_out_${c}_buffer"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $driven
}

proc stitch_chains {chains stripe sync_pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set stripe_dbu [expr {round($stripe * $dbu)}]
  set edge [[$block getCoreArea] xMax]

  set flops {}
  set sync {}
  set tails 0
  foreach inst [$block getInsts] {
    if {![stitch_is_scan_flop $inst]} continue
    if {[stitch_drives_scan_out $inst]} {
      [$inst findITerm SCD] connect [[$inst findITerm D] getNet]
      incr tails
      continue
    }
    if {$sync_pattern ne "" && [string match $sync_pattern [$inst getName]]} {
      lappend sync $inst
      continue
    }
    lappend flops $inst
  }
  set sync [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $sync]
  set axis [expr {$tails ? "y" : "x"}]

  # Cut the flops sorted along the slice axis into equal slices, one a chain.
  set keyed {}
  foreach inst $flops {
    lassign [stitch_centre $inst] x y
    lappend keyed [list $x $y $inst]
  }
  set keyed [lsort -integer -index [expr {$axis eq "x" ? 0 : 1}] $keyed]
  set total [llength $keyed]
  set lengths {}
  for {set c 0} {$c < $chains} {incr c} {
    set first [expr {$c * $total / $chains}]
    set last [expr {($c + 1) * $total / $chains - 1}]
    set order [stitch_order [lrange $keyed $first $last] $axis $stripe_dbu $edge]
    if {$c == 0} {
      set order [concat $sync $order]
    }

    set in_port [$block findBTerm "scan_in\[$c\]"]
    set out_port [$block findBTerm "scan_out\[$c\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
      utl::error FLW 910 "Scan ports of chain $c not found"
    }

    if {$tails} {
      # The segment runs from the tail flop, and its last flop takes over
      # the tail's net to the port through a new buffer.
      set tail [stitch_tail_flop $out_port]
      if {$tail eq "NULL"} {
        utl::error FLW 911 "No tail flop drives scan_out\[$c\]"
      }
      set port_net [[$tail findITerm Q] getNet]
      [$tail findITerm Q] disconnect
      set previous [odb::dbNet_create $block "scan_tail_${c}"]
      [$tail findITerm Q] connect $previous
    } else {
      set previous [stitch_chain_head $block $in_port "scan_in_$c"]
    }

    foreach inst $order {
      [$inst findITerm SCD] connect $previous
      set previous [stitch_q_net $block $inst]
    }

    if {$tails} {
      set buffer [stitch_port_buffer $block $out_port "scan_out_${c}_segment"]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm X] connect $port_net
    } else {
      stitch_drive_tied_port $block $out_port $previous $c
    }
    lappend lengths [llength $order]
  }
  puts "Scan chains stitched: $chains, segment lengths $lengths, tail flops $tails, synchronizer flops [llength $sync]"
  return $lengths
}

set stitch_sync_pattern ""
if {[info exists ::env(STITCH_SYNC_PATTERN)]} {
  set stitch_sync_pattern $::env(STITCH_SYNC_PATTERN)
}
stitch_chains $::env(SCAN_CHAINS) 20.0 $stitch_sync_pattern
