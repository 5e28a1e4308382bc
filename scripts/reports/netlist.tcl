proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "Error: $::report $::level: $message"
  exit 1
}

set project [file normalize [file join [file dirname [info script]] .. ..]]
set level [setting REPORT_LEVEL tf_top]
if {$level ni {tf_tile tf_top}} {
  fail "REPORT_LEVEL must be tf_tile or tf_top"
}

# INPUTS
# The sign-off netlists, linked with the flow platform's slow Liberty, which
# gives the pin directions and the buffers.
set lib_dir [setting REPORT_LIB_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/lib]
set libraries [list $lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  lappend libraries $lib_dir/${sram}_slow_1p08V_125C.lib
}
set signoff_dir $project/build/signoff
set tile_netlist [setting REPORT_TILE_NETLIST $signoff_dir/tf_tile/layout/final.v]
set top_netlist [setting REPORT_TOP_NETLIST $signoff_dir/tf_top/layout/final.v]
set netlists [list $tile_netlist]
if {$level eq "tf_top"} {
  lappend netlists $top_netlist
}

set missing 0
foreach file [concat $libraries $netlists] {
  puts "$report input $file"
  if {![file isfile $file]} {
    puts "Error: missing file $file"
    incr missing
  }
}
if {$missing} {
  fail "$missing missing files"
}

foreach library $libraries {
  read_liberty $library
}
foreach netlist $netlists {
  if {[catch {read_verilog $netlist} message]} {
    fail "$netlist: $message"
  }
}
if {[catch {link_design $level} message]} {
  fail "link_design $level: $message"
}

set unlinked {}
foreach instance [get_cells -hierarchical *] {
  if {[$instance is_leaf] && [$instance liberty_cell] eq "NULL"} {
    lappend unlinked [get_full_name $instance]
  }
}
if {[llength $unlinked]} {
  fail "[llength $unlinked] instances have no cell, the first: [lindex $unlinked 0]"
}

# Tile instances of the top, as prefixes of their cells' names.
set tiles [lsort -dictionary [lmap tile [get_cells -hierarchical -filter "ref_name == tf_tile"] {get_full_name $tile}]]
proc owner {name} {
  foreach tile $::tiles {
    if {[string equal -length [string length $tile/] $tile/ $name]} {
      return $tile
    }
  }
  return $::level
}

proc cell_name {instance} {
  return [[$instance liberty_cell] name]
}
