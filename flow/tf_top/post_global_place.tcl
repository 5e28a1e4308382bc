# The pin registers in channel A were fixed for global placement only.
# Released here, they can be resized and legalized like the rest.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
  $inst setPlacementStatus PLACED
  incr released
}
puts "Released $released pin registers"

source $::env(PROJECT_DIR)/flow/tf_top/scan_links.tcl
source $::env(PROJECT_DIR)/flow/common/stitch.tcl
