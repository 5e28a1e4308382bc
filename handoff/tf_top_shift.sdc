# Copied by make handoff (scripts/handoff/sdc.py) from constraints/tf_top_shift.sdc.
set top_period 50.0

# Shift mode: every scan flop takes its scan input, every clock gate is open and the reset synchronizer is bypassed.
set_case_analysis 1 [get_ports {scan_mode scan_en}]

# The BIST is idle while the chains shift.
set_case_analysis 0 [get_ports bist_en]

source [file join [file dirname [info script]] tf_top_common.tcl]
