# Mean clock arrival at the tile's port registers, from its routed database
# and the flow's extraction, at one corner (TILE_CORNER). The top's tree
# clocks each tile early by this much (flow/tf_top/macro_clocks.tcl).
set platform $::env(PLATFORM_DIR)
set corner $::env(TILE_CORNER)
set names [dict create slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C]
set suffix [dict get $names $corner]
read_liberty $platform/lib/sg13g2_stdcell_$suffix.lib
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $platform/lib/${sram}_[string map {m40C m55C} $suffix].lib
}
read_db $::env(TILE_ODB)

# An abstract of the placed tile, as CI writes, has no extraction and no
# tree, so its figure comes from placement estimates.
set extracted [file exists $::env(TILE_SPEF)]
if {$extracted} {
  read_spef $::env(TILE_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
if {!$extracted} {
  puts "tile_latency: no $::env(TILE_SPEF), placement estimates used"
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# PORT REGISTERS
# Registers that a data port reaches, or that reach one.
set data_inputs [get_ports -quiet [lmap port [all_inputs] {
  set name [get_full_name $port]
  if {$name in {clk rst_n} || [string match scan_* $name]} continue
  set name
}]]
set data_outputs [get_ports -quiet [lmap port [all_outputs] {
  set name [get_full_name $port]
  if {[string match scan_* $name]} continue
  set name
}]]
set registers [dict create]
foreach end [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [[$end path] pin]
  dict set registers [get_full_name [get_cells -of_objects $pin]] 1
}
foreach end [find_timing_paths -to $data_outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set start [get_property $end startpoint]
  if {[get_property $start direction] ne "input" || [string match */CLK [get_full_name $start]]} {
    dict set registers [get_full_name [get_cells -of_objects $start]] 1
  }
}

set total 0.0
set count 0
foreach name [dict keys $registers] {
  set clock_pin [get_pins -quiet "[string map {[ \\[ ] \\]} $name]/CLK"]
  if {$clock_pin eq ""} continue
  set arrival [get_property $clock_pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e3} continue
  set total [expr {$total + $arrival}]
  incr count
}
if {$count == 0} { error "no port register has a clock arrival" }
puts [format "tile_latency %s %.4f %d" $corner [expr {$total / $count}] $count]
