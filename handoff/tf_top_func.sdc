# Copied by make handoff (scripts/handoff/sdc.py) from constraints/tf_top_func.sdc.
set top_period 8.316

# Functional mode: the scan muxes pass functional data, the clock gates follow their enables and the BIST is idle.
set_case_analysis 0 [get_ports {scan_mode scan_en bist_en}]

source [file join [file dirname [info script]] tf_top_common.tcl]

# SCAN LINKS
# A tile samples scan_in only while scan_en is high, which case analysis
# holds low in this mode, but its timing view times the pins whatever
# scan_en is. The tile's netlist has no path from scan_in to a register, a
# macro or an output once scan_en is 0 (check-scan-in-false). Hold stays
# checked, as in shift mode.
# Flat timing reads the tile's netlist, where these are hierarchical pins
# and the paths run on through them to the tile's scan flops.
set tile_scan_in [get_pins g_tile*/scan_in*]
if {[get_property [lindex $tile_scan_in 0] is_hierarchical]} {
  set_false_path -setup -through $tile_scan_in
} else {
  set_false_path -setup -to $tile_scan_in
}
