source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(IMAGE_STAGE)
load_design $stage.odb [file tail [lindex [find_sdc_file $stage.odb] 1]]

# One picture of the whole die with cells and macros. The width is about
# 2,000 pixels, which shows the bands and the pin groups. Signal wires are
# left out, since at this scale they hide the cells; with IMAGE_SUPPLY = 1
# the supply grid's TopMetal1 and TopMetal2 straps are drawn over the cells.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
set supply [expr {[info exists ::env(IMAGE_SUPPLY)] && $::env(IMAGE_SUPPLY) == 1}]
if {$supply} {
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Layers/TopMetal1" visible true
  gui::set_display_controls "Layers/TopMetal2" visible true
}
gui::fit

set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  ord::dbu_to_microns $value
}]
set name [string map {3_place placed 2_floorplan floorplan 6_final routed} $stage]
if {$supply} {
  append name _supply
}
save_image -area $area -width 2000 $::env(REPORTS_DIR)/tf_top_$name.png
puts "Wrote $::env(REPORTS_DIR)/tf_top_$name.png"
