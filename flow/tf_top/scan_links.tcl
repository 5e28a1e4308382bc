# SCAN LINK PLACEMENT
# A lockup latch opens on the falling edge, so the wire after it has half a
# period while the wire before it has a whole one. Each latch is therefore
# put beside the pin that it drives: the next tile's scan_in, or for the
# last link of a chain the tail flop, which goes beside the source tile's
# scan_out pin. Detailed placement legalizes them.
proc scan_link_pin {tiles tile pin} {
  set iterm [[dict get $tiles $tile] findITerm $pin]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + 2000}]]
}

set block [ord::get_db_block]
set tiles {}
set latches {}
set tails {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {$master eq "tf_tile" && [regexp {^g_tile\[(\d+)\]} $name -> index]} {
    dict set tiles $index $inst
  } elseif {$master eq "sg13g2_dllrq_1" && [regexp {^g_link\[(\d+)\]\.u_lockup/} $name -> index]} {
    dict set latches $index $inst
  } elseif {[string match sg13g2_sdf* $master] && [regexp {^g_chain\[(\d+)\]\.u_tail/} $name -> index]} {
    dict set tails $index $inst
  }
}

# Global placement buffers its long nets before this step, so the moved
# cells would keep the buffers that were placed for their old places: on
# top-r10 a lockup beside its tail flop reached it through nine buffers and
# 8 mm of wire (setup -1.0 ns at sign-off). Each buffer chain on a moved
# cell's pins is taken out here, and placement's repair buffers the new
# nets again. Tie cells that serve only a moved cell move with it.
proc scan_link_unbuffer {buffer} {
  set in [[$buffer findITerm A] getNet]
  set out [[$buffer findITerm X] getNet]
  if {$in eq "NULL" || $out eq "NULL" || [llength [$out getBTerms]]} { return 0 }
  foreach iterm [$out getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    $iterm disconnect
    $iterm connect $in
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $out
  return 1
}

proc scan_link_is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# Buffers between a moved cell's pin and the next cell that is not a
# buffer with a single load, in either direction.
proc scan_link_chain {iterm} {
  set buffers {}
  set net [$iterm getNet]
  if {$net eq "NULL"} { return $buffers }
  if {[$iterm isInputSignal]} {
    while {[llength [$net getBTerms]] == 0} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![scan_link_is_buffer [$driver getInst]]} break
      set loads 0
      foreach load [$net getITerms] { if {[$load isInputSignal]} { incr loads } }
      if {$loads != 1} break
      lappend buffers [$driver getInst]
      set net [[[$driver getInst] findITerm A] getNet]
      if {$net eq "NULL"} break
    }
  } else {
    while {[llength [$net getBTerms]] == 0} {
      set loads {}
      foreach load [$net getITerms] { if {[$load isInputSignal]} { lappend loads $load } }
      if {[llength $loads] != 1 || ![scan_link_is_buffer [[lindex $loads 0] getInst]]} break
      set buffer [[lindex $loads 0] getInst]
      lappend buffers $buffer
      set net [[$buffer findITerm X] getNet]
      if {$net eq "NULL"} break
    }
  }
  return $buffers
}

proc scan_link_clean {block insts} {
  set removed 0
  set ties 0
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        foreach buffer [scan_link_chain $iterm] { incr removed [scan_link_unbuffer $buffer] }
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
      if {[llength [$net getITerms]] != 2} continue
      set loc [$inst getLocation]
      [$driver getInst] setLocation [lindex $loc 0] [expr {[lindex $loc 1] - 3780}]
      [$driver getInst] setPlacementStatus PLACED
      incr ties
    }
  }
  return [list $removed $ties]
}

set chains [dict size $tails]
set placed 0
dict for {link latch} $latches {
  set next [expr {$link + $chains}]
  if {[dict exists $latches $next]} {
    lassign [scan_link_pin $tiles [expr {$next / 4}] "scan_in\[[expr {$next % 4}]\]"] x y
    $latch setLocation $x $y
  } else {
    lassign [scan_link_pin $tiles [expr {$link / 4}] "scan_out\[[expr {$link % 4}]\]"] x y
    $latch setLocation $x $y
    set tail [dict get $tails [expr {$link % $chains}]]
    $tail setLocation $x [expr {$y + 3780}]
    $tail setPlacementStatus PLACED
    incr placed
  }
  $latch setPlacementStatus PLACED
  incr placed
}
lassign [scan_link_clean $block [concat [dict values $latches] [dict values $tails]]] removed ties
puts "Scan links: $removed buffers from before the move taken out, $ties tie cells moved"
puts "Scan links placed: $placed cells, [dict size $latches] lockups, $chains tail flops, [dict size $tiles] tiles"
