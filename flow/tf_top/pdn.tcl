# GLOBAL CONNECTIONS
# VDDARRAY! is the SRAM array supply, which runs at the core voltage here.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Cell rails reach TopMetal1 through stacked vias, which leaves Metal2 to
# Metal5 to the signals. The TopMetal2 straps are the block's supply pins.
# The chip can join them only at their west and east ends, since the
# abstract obstructs TopMetal2 between them, so each 6.7 mm strap carries
# its share of the current lengthwise: at 2.2 um the drop fed from the ends
# was about ten times the 0.29% fed along the straps (integration notes,
# Supply). At 16 um (21.8 um apart, centres unchanged) a strap has 0.14 of
# that resistance; TopMetal2 carries no signals.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid top -layer TopMetal2 -width 16.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The macros' supplies are upright Metal4 pins over their whole height.
# Metal5 stripes cross them and reach up to TopMetal1. Two pairs of narrow
# stripes over a 191 um macro leave most of Metal5 to east-west signals.
define_pdn_grid -name sram -macro -voltage_domains CORE \
  -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
add_pdn_stripe -grid sram -layer Metal5 -width 2.4 -pitch 45.36 -offset 11.34
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# TILE GRID
# A tile's supply pins are its Metal5 straps, which the TopMetal1 stripes
# above cross.
define_pdn_grid -name tile -macro -voltage_domains CORE -cells tf_tile
add_pdn_connect -grid tile -layers {Metal5 TopMetal1}
