# WIRE PARASITICS
# The stock step reads the platform's wire parasitics after the design, so
# the top's own are read again.
source $::env(LAYER_PARASITICS_FILE)

# SETUP REPAIR
# The constant and road-buffer pins sit up to 3 mm from dispatch, and their
# nets need repeaters that the placement's slew repair does not add. Hold is
# left to the clock tree stage, where the macros' clock arrivals are known.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
optimize_mirroring
utl::info FLW 14 "Placement violations after setup repair [check_placement -verbose]."

estimate_parasitics -placement
foreach corner {slow fast} {
  puts [format "%-5s setup WNS %8.3f ns  TNS %10.3f ns  hold WNS %8.3f ns" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}
