# Probe, not a project check: TopMetal2 straps widened to 16 um (centres kept, TopVia2 count unchanged)
# in a copy of a routed top database, for sign-off's power and ir checks with the end feeds.
# openroad -exit -no_init scripts/probes/widen_straps.tcl with PROBE_IN and PROBE_OUT set.
read_db $::env(PROBE_IN)
set block [ord::get_db_block]
set n 0
foreach netname {VDD VSS} {
  set net [$block findNet $netname]
  foreach sw [$net getSWires] {
    set boxes {}
    foreach box [$sw getWires] {
      set l [$box getTechLayer]
      if {$l ne "NULL" && [$l getName] eq "TopMetal2" && ![$box isVia]} { lappend boxes $box }
    }
    foreach box $boxes {
      set l [$box getTechLayer]
      set c [expr {([$box yMin] + [$box yMax]) / 2}]
      set x1 [$box xMin]; set x2 [$box xMax]
      set type [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $sw $l $x1 [expr {$c - 8000}] $x2 [expr {$c + 8000}] $type
      incr n
    }
  }
}
puts "widened $n straps"
write_db $::env(PROBE_OUT)
