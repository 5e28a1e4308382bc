# The top's clock tree after the tree builder, before timing repair: fanout,
# the port gates' branches, the macro and clock gate arrivals, clock slew
# and the port registers' spread. post_cts.tcl sources it, and so does
# scripts/clock/port_try.tcl on a snapshot of the tree builder's result.
source $::env(PROJECT_DIR)/flow/common/clock_fanout.tcl
source $::env(PROJECT_DIR)/flow/tf_top/port_clocks.tcl

# The branch behind each port gate is built again before the gates are
# moved up their branches, since the builder's branch, split for fanout,
# is too long for the gate and its registers to lie near one mean
# (port_clocks.tcl).
set port_registers [port_clock_registers]
foreach gate [port_clock_gates $port_registers] {
  if {[info exists ::env(PORT_TRY_KEEP_BRANCH)]} continue
  set behind [port_clock_gated $gate]
  if {[llength [lmap inst $behind { if {$inst ni $port_registers} continue; set inst }]] == 0} continue
  port_clock_rebuild_branch $gate
}

source $::env(PROJECT_DIR)/flow/tf_top/macro_clocks.tcl
source $::env(PROJECT_DIR)/flow/tf_top/clock_slew.tcl

# The port registers are then brought within 0.40 ns of their own mean at
# the slow corner, with placement estimates, by delay cells ahead of the
# early ones: this draws the road input words, which the builder leaves
# early, toward the rest. The ECO judges them again against the mean of all
# flops, sign-off's reference, on extracted wires (eco.tcl).
estimate_parasitics -placement
port_clock_balance $port_registers 0.40 portclk_delay 1
port_clock_spread $port_registers "Port registers after the tree"
