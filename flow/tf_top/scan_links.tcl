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
puts "Scan links placed: $placed cells, [dict size $latches] lockups, $chains tail flops, [dict size $tiles] tiles"
