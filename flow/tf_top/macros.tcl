set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set site 0.48
set row 3.78

# ORFS sources this file inside a procedure, so the procedures below take
# what they need as arguments.

# Instances of a master, in the order of the generate index that the
# pattern takes from their names.
proc instances_of {block master pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {![regexp $pattern [$inst getName] -> index]} {
      utl::error FLW 911 "$master instance [$inst getName] does not match $pattern"
    }
    lappend found [list $index $inst]
  }
  return [lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }]
}

proc expect_count {insts count what} {
  if {[llength $insts] != $count} {
    utl::error FLW 912 "Found [llength $insts] $what, expected $count"
  }
}

proc width_of {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

proc height_of {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    ord::dbu_to_microns $value
  }]
}

proc snap_up {value origin pitch} {
  return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}]
}

proc snap_down {value origin pitch} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "Placed %-46s %-2s at %8.2f %8.2f to %8.2f %8.2f" [$inst getName] $orient \
    {*}[box_of $inst]]
}

# Places a row's macros from west to east, or from east to west ending at
# or inside the given edge. Each gap is at least the spacing and a whole
# number of sites. With align top, the macros hang from the given y.
proc place_row {macros from edge y align orient spacing origin site} {
  if {$from eq "east"} { set macros [lreverse $macros] }
  set x $edge
  foreach inst $macros {
    set bottom [expr {$align eq "top" ? $y - [height_of $inst] : $y}]
    if {$from eq "east"} {
      set x [snap_down [expr {$x - [width_of $inst]}] $origin $site]
      place_fixed $inst $x $bottom $orient
      set x [expr {$x - $spacing}]
    } else {
      place_fixed $inst $x $bottom $orient
      set x [snap_up [expr {$x + [width_of $inst] + $spacing}] $origin $site]
    }
  }
}

set road_macros [instances_of $block RM_IHPSG13_1P_256x64_c2_bm_bist {g_sram\\?\[(\d+)}]
set const_macros [instances_of $block RM_IHPSG13_1P_512x64_c2_bm_bist {g_const\\?\[(\d+)}]
set tiles [instances_of $block tf_tile {g_tile\\?\[(\d+)}]
expect_count $road_macros 4 "road buffer macros"
expect_count $const_macros 9 "constant macros"
if {[llength $tiles] % 2} {
  utl::error FLW 914 "[llength $tiles] tiles leave no centre channel"
}

# SRAM ROW 1
# Constants 0 to 6 along the north edge, pins down into channel A. The gap
# after the third macro holds the input logic, the clock root and the MBIST
# controller. The pin edge sits on a row boundary, so the capture flops get
# whole rows right under the pins.
#
# Channel A is 40 rows (151.2 um) and not the 110 um first planned. It
# carries the output and write data of both rows east and west to the
# centre, up to about 600 signals at each end of the centre region, and
# no wire can leave it over a macro. At 29 rows the global router
# overflowed by about 18,000 at those two ends.
#
# Neighbours in a row stand 60 sites (28.8 um) apart. With 4.8 um between
# them no vertical wire could pass a row except in the centre, and global
# routing overflowed by about 4,000 over the second row, on nets of the
# dispatch and the road buffer between channels A and B.
set macro_spacing 28.8
set channel_a_rows 40
set row1_height [height_of [lindex $const_macros 0]]
set row1_y [snap_down [expr {$core_top - $row1_height}] $core_bottom $row]
place_row [lrange $const_macros 0 2] west $core_left $row1_y bottom R0 \
  $macro_spacing $core_left $site
place_row [lrange $const_macros 3 6] east $core_right $row1_y bottom R0 \
  $macro_spacing $core_left $site

# SRAM ROW 2
# Mirrored, so the pins face up into channel A. The road buffer macros sit
# next to the centre, where the input logic writes them and the dispatch
# reads them, with constants 7 and 8 outside. Every macro's pin edge is on
# one line, and the shorter road buffer macros leave more of channel B below.
set row2_top [expr {$row1_y - $channel_a_rows * $row}]
set row2_west [list [lindex $const_macros 7] [lindex $road_macros 0] [lindex $road_macros 1]]
set row2_east [list [lindex $road_macros 2] [lindex $road_macros 3] [lindex $const_macros 8]]
place_row $row2_west west $core_left $row2_top top MX $macro_spacing $core_left $site
place_row $row2_east east $core_right $row2_top top MX $macro_spacing $core_left $site

# TILE ROW
# The tiles stand on the south edge, pins up into channel B. Channels are
# 83 sites (39.84 um) between neighbours and 125 sites (60 um) in the
# centre, where the track output runs down to the south pins. The row is
# centred on the core.
set tile_width [width_of [lindex $tiles 0]]
set tile_height [height_of [lindex $tiles 0]]
set side_channel [expr {83 * $site}]
set centre_channel [expr {125 * $site}]
set centre_index [expr {[llength $tiles] / 2 - 1}]
set row_width [expr {[llength $tiles] * $tile_width + ([llength $tiles] - 2) * $side_channel \
  + $centre_channel}]
set x [snap_down [expr {($core_left + $core_right - $row_width) / 2}] $core_left $site]
if {$x < $core_left - 1e-6} {
  utl::error FLW 915 [format "The tile row needs %.2f um, the core is %.2f um wide" \
    $row_width [expr {$core_right - $core_left}]]
}
set index 0
foreach inst $tiles {
  place_fixed $inst $x $core_bottom R0
  set x [expr {$x + $tile_width + ($index == $centre_index ? $centre_channel : $side_channel)}]
  incr index
}

set tile_top [expr {$core_bottom + $tile_height}]
set row2_bottom [expr {$row2_top - $row1_height}]
set channel_b [expr {$row2_bottom - $tile_top}]
if {$channel_b < 200.0} {
  utl::error FLW 916 [format "Channel B is %.2f um, at least 200 um are needed" $channel_b]
}
puts [format "Channel A %.2f um, channel B %.2f um (%.2f under the road buffer)" \
  [expr {$row1_y - $row2_top}] $channel_b \
  [expr {$row2_top - [height_of [lindex $road_macros 0]] - $tile_top}]]

# HALOS
# Rows are cut one site row past each macro edge. Every pin edge is on a
# row boundary, so the first row of cells starts 3.78 um from the pins.
# The second row's lower edges are off the row grid. With a halo of 1.0 um
# the row under each road buffer macro kept its n-well 1.79 um from the
# macro's, against the 1.8 um of rule NW.b1 (1,040 markers in run top-s3),
# so rows within 2.5 um of a macro are cut.
cut_rows -halo_width_x 2.4 -halo_width_y 2.5

# MACRO GAPS
# Hard blockages keep cells out of the gaps between neighbouring SRAMs, so
# that the gaps stay free for the wires between channels A and B.
set srams [concat $road_macros $const_macros]
foreach left_macro $srams {
  lassign [box_of $left_macro] left bottom right top
  foreach right_macro $srams {
    lassign [box_of $right_macro] next_left next_bottom next_right next_top
    if {$next_left <= $right || $next_left - $right > $macro_spacing + $site} continue
    if {$next_bottom >= $top || $next_top <= $bottom} continue
    odb::dbBlockage_create $block \
      [ord::microns_to_dbu $right] [ord::microns_to_dbu [expr {max($bottom, $next_bottom)}]] \
      [ord::microns_to_dbu $next_left] [ord::microns_to_dbu [expr {min($top, $next_top)}]]
  }
}

# CHANNEL BLOCKAGES
# The placer would spread logic into the channels beside the tiles, which
# carry nothing but the track output. Soft blockages keep the global placer
# out while port and repair buffers can still be legalized there.
set edges [list $core_left]
foreach inst $tiles {
  lassign [box_of $inst] left bottom right top
  lappend edges $left $right
}
lappend edges $core_right
foreach {left right} $edges {
  if {$right - $left < $site} continue
  set blockage [odb::dbBlockage_create $block \
    [ord::microns_to_dbu $left] [ord::microns_to_dbu $core_bottom] \
    [ord::microns_to_dbu $right] [ord::microns_to_dbu $tile_top]]
  $blockage setSoft
}
