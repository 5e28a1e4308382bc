proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

proc fail {message} {
  puts "Error: $::handoff_step: $message"
  exit 1
}

proc require_files {files} {
  set missing 0
  foreach file $files {
    puts "input $file"
    if {![file isfile $file]} {
      puts "Error: missing file $file"
      incr missing
    }
  }
  if {$missing} {
    fail "$missing missing files"
  }
}

# Runs a step with the timer's messages caught, so that a warning (an object
# that matches nothing, a net the SPEF names but the design lacks) stops the
# run like an error.
proc strict {step script} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $script} message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {$failed} {
    fail "$step: $message"
  }
  set warnings [regexp -all -line -inline -nocase {^\[?warning.*$} $output]
  if {[llength $warnings]} {
    fail "$step: [llength $warnings] warnings, the first: [lindex $warnings 0]"
  }
}

# CORNERS
# The SRAMs have no -40 C view, so their -55 C one stands in at the fast
# corner, as in the flow and sign-off.
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

proc cell_libraries {corner} {
  set lib_dir [setting HANDOFF_LIB_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/lib]
  set libraries [list $lib_dir/sg13g2_stdcell_[dict get $::corner_names $corner].lib]
  foreach sram $::srams {
    lappend libraries $lib_dir/${sram}_[dict get $::sram_corners $corner].lib
  }
  return $libraries
}

# NAMES
# The clock tree builder escapes the slashes in the names it makes under a
# kept module, where the other names have plain ones. Sign-off extracts the
# layout after taking those escapes out, so the same is done here, in memory
# only, for its SPEFs to annotate.
proc plain_names {} {
  set block [ord::get_db_block]
  set objects [concat [$block getInsts] [$block getNets]]
  set renamed 0
  if {[lsearch -regexp [lmap object $objects {$object getName}] {[^\\]/}] >= 0} {
    foreach object $objects {
      if {[regsub -all {\\/} [$object getName] / plain]} {
        $object rename $plain
        incr renamed
      }
    }
  }
  puts "plain_names: $renamed escaped names made plain"
}

# PARASITICS
# In a database the timer splits names at its path divider, so there it
# takes the SPEF's own (|) for the names of sign-off's flat layouts to
# match. The Verilog netlists need no change, since their names are escaped.
proc read_spef_file {file args} {
  set database [expr {[info commands ::ord::get_db_block] ne "" && [ord::get_db_block] ne "NULL"}]
  if {$database} {
    sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  }
  strict "parasitics $file" [concat read_spef $args [list $file]]
  if {$database} {
    sta::set_path_divider /
  }
}

# A tie cell or a driver without a load carries no timing, so it may stay
# unannotated. Any other driver without parasitics stops the run.
proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found \d+ unannotated} $annotation]} {
    fail "report_parasitic_annotation gave no count"
  }
  set unannotated {}
  set constant 0
  set unloaded 0
  foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
      lappend unannotated $name
      continue
    }
    if {![$pin is_top_level_port] && [get_property [get_cells -of_objects $pin] ref_name] in {sg13g2_tiehi sg13g2_tielo}} {
      incr constant
      continue
    }
    set loads 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_top_level_port] ? [get_property $other direction] eq "output" : \
            ([[$other instance] is_leaf] && [get_property $other direction] eq "input")} {
        incr loads
      }
    }
    $connected finish
    if {!$loads} {
      incr unloaded
      continue
    }
    lappend unannotated $name
  }
  puts [join [regexp -all -line -inline {^Found.*$} $annotation] "\n"]
  puts "not counted: $constant tie cell outputs, $unloaded drivers without a load"
  if {[llength $unannotated]} {
    puts [join [lrange $unannotated 0 40] "\n"]
    fail "[llength $unannotated] drivers have no or partial parasitics"
  }
}

# FLAT DESIGN
# As in flat timing: both levels' sign-off netlists are linked, and each tile
# gets the tile's SPEF under its instance. With a tile view the tiles are
# that timing view instead, as at the top's sign-off.
proc link_flat {corner signoff_dir tile_lib} {
  set corner_name [dict get $::corner_names $corner]
  set tile_netlist $signoff_dir/tf_tile/layout/final.v
  set top_netlist $signoff_dir/tf_top/layout/final.v
  set tile_spef $signoff_dir/tf_tile/parasitics/$corner_name.spef
  set top_spef $signoff_dir/tf_top/parasitics/$corner_name.spef
  set libraries [cell_libraries $corner]
  if {$tile_lib eq ""} {
    require_files [concat $libraries [list $tile_netlist $top_netlist $tile_spef $top_spef]]
  } else {
    lappend libraries $tile_lib
    require_files [concat $libraries [list $top_netlist $top_spef]]
  }

  foreach library $libraries {
    read_liberty $library
  }
  if {$tile_lib eq ""} {
    strict "netlists" [list read_verilog $tile_netlist]
  }
  strict "netlists" [list read_verilog $top_netlist]
  strict "link" {link_design tf_top}
  set unlinked {}
  foreach instance [get_cells -hierarchical *] {
    if {[$instance is_leaf] && [$instance liberty_cell] eq "NULL"} {
      lappend unlinked [get_full_name $instance]
    }
  }
  if {[llength $unlinked]} {
    fail "[llength $unlinked] instances have no cell, the first: [lindex $unlinked 0]"
  }
  set tiles [lsort -dictionary [lmap tile [get_cells -hierarchical -filter "ref_name == tf_tile"] {get_full_name $tile}]]
  if {[llength $tiles] != 4} {
    fail "found [llength $tiles] tf_tile instances, expected 4"
  }

  read_spef_file $top_spef
  if {$tile_lib eq ""} {
    foreach tile $tiles {
      read_spef_file $tile_spef -path $tile
    }
  }
  check_annotation
}
