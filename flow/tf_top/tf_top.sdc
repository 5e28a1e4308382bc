# scan_en, scan_mode and bist_en are left free here, so that repair covers
# the paths of all three modes.
set top_period 8.316

source $::env(PROJECT_DIR)/constraints/tf_top_common.tcl

# scan_mode is held by case analysis in every sign-off mode. It changes only
# while rst_n is low, at least 2 cycles before rst_n rises, and while both
# inputs of the reset bypass are low, so its paths get two periods here.
set_multicycle_path -setup 2 -from [get_ports scan_mode]
set_multicycle_path -hold 1 -from [get_ports scan_mode]

# scan_en is held by case analysis in every sign-off mode and switches only
# between shift cycles of the 50 ns test clock, so it gets six core periods
# (49.9 ns) here. In one period it could not cross the die to the tiles,
# whose scan_en pins ask for 2 ns of setup.
set_multicycle_path -setup 6 -from [get_ports scan_en]
set_multicycle_path -hold 5 -from [get_ports scan_en]

# A tile samples scan_in only while scan_en is high, and its timing view
# times the pin whatever scan_en is. In func and mbist the pins are false
# paths. Here they get the shift clock's six periods, like scan_en, so that
# repair leaves the millimetre nets from the scan ports to their speed.
set_multicycle_path -setup 6 -to [get_pins g_tile*/scan_in*]
set_multicycle_path -hold 5 -to [get_pins g_tile*/scan_in*]

# The kit's Liberty allows 2.5 ns of slew, so placement left weak gates
# driving millimetre nets at 1.3 to 1.4 ns, a third of a period on one path.
# The flow holds every net to 0.75 ns so that repair buffers them.
set_max_transition 0.75 [current_design]
