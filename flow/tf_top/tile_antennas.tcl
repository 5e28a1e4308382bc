# The tile's abstract carries no gate or diffusion areas, so the top's
# antenna check cannot see the tile's gates on a net that enters it, nor
# the tile's driver on a net that leaves it. A diode goes beside each tile
# input pin and beside each top gate that a tile output drives, before the
# first global route.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0

proc tile_antenna_place {block master name net x y} {
  set diode [odb::dbInst_create $block $master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne "tf_tile"} continue
  set tile_box [$tile getBBox]
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
    if {[[$iterm getMTerm] getName] eq "clk"} continue

    # TILE INPUTS
    # The pin sits on the tile's edge, so the diode starts just outside it.
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [$box yMin]
      if {$y <= [$tile_box yMin] + 1000} {
        set y [expr {[$tile_box yMin] - 4000}]
      } else {
        set y [expr {[$tile_box yMax] + 1000}]
      }
      tile_antenna_place $block $diode_master "tile_antenna_$diode_count" $net $x $y
      incr diode_count
      continue
    }

    # GATES THAT A TILE DRIVES
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {[[$inst getMaster] isBlock]} continue
      set location [$inst getLocation]
      tile_antenna_place $block $diode_master "tile_antenna_$diode_count" $net \
        [lindex $location 0] [lindex $location 1]
      incr diode_count
    }
  }
}
puts "Tile edge antenna diodes: $diode_count"

global_connect
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
check_placement -verbose
