proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "Error: flat_timing $::mode $::corner: $message"
  exit 1
}

# Runs a step with the timer's messages caught, so that any warning (an
# object that matches nothing, a net or pin the SPEF names but the netlist
# lacks, a black box) stops the run like an error.
proc strict {step script} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $script} message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {$failed} {
    set line ""
    regexp {\(file "([^"]*)" line (\d+)\)} $::errorInfo -> file line
    if {$line ne ""} {
      fail "$step: $file line $line: $message"
    }
    fail "$step: $message"
  }
  set warnings [regexp -all -line -inline {^Warning.*$} $output]
  if {[llength $warnings]} {
    fail "$step: [llength $warnings] warnings, the first: [lindex $warnings 0]"
  }
}

proc slack_text {value} {
  if {abs($value) > 1e6} {
    return "none"
  }
  return [format %.3f $value]
}

set project [file normalize [file join [file dirname [info script]] ..]]
set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
set no_spef [setting FLAT_NO_SPEF 0]
if {$mode ni {func shift mbist}} {
  fail "FLAT_MODE must be func, shift or mbist"
}
if {$corner ni {slow fast}} {
  fail "FLAT_CORNER must be slow or fast"
}

# INPUTS
# The SRAMs have no -40 C view, so their -55 C one stands in at the fast corner.
# The Liberty files are the flow platform's, which the flow and sign-off read:
# the kit's own copies are a later revision (0.1.4 against 0.1.3) whose slow
# cells are about 1.3% slower, so a flat run on them does not compare with
# sign-off. FLAT_LIB_DIR names another folder of the same file names.
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set lib_dir [setting FLAT_LIB_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/lib]
set libraries [list $lib_dir/sg13g2_stdcell_$cell_corner.lib]
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  lappend libraries $lib_dir/${sram}_$sram_corner.lib
}

set signoff_dir [setting FLAT_SIGNOFF_DIR $project/build/signoff]
# Coupling capacitance is read as grounded capacitance times this factor, 1
# as in sign-off. The crosstalk bound reads it at 0 (every neighbour
# switching with the victim). The reader takes a factor above 1 as 1, so the
# bound's doubled coupling comes from SPEFs written for it.
set coupling [setting FLAT_COUPLING_FACTOR 1]
if {![string is double -strict $coupling] || $coupling < 0 || $coupling > 1} {
  fail "FLAT_COUPLING_FACTOR must be a number from 0 to 1"
}
set tile_netlist [setting FLAT_TILE_NETLIST $signoff_dir/tf_tile/layout/final.v]
set top_netlist [setting FLAT_TOP_NETLIST $signoff_dir/tf_top/layout/final.v]
set tile_spef [setting FLAT_TILE_SPEF $signoff_dir/tf_tile/parasitics/$cell_corner.spef]
set top_spef [setting FLAT_TOP_SPEF $signoff_dir/tf_top/parasitics/$cell_corner.spef]
set early_dir [expr {[info exists ::env(FLAT_EARLY_SIGNOFF_DIR)] ? $::env(FLAT_EARLY_SIGNOFF_DIR) : ""}]
set early_top_spef $early_dir/tf_top/parasitics/$cell_corner.spef
set early_tile_spef $early_dir/tf_tile/parasitics/$cell_corner.spef
set sdc [setting FLAT_SDC $project/constraints/tf_top_$mode.sdc]
set tile_count [setting FLAT_TILES 4]
set select_instance [setting SELECT_INSTANCE u_select]

set inputs [concat $libraries [list $tile_netlist $top_netlist $sdc]]
if {!$no_spef} {
  lappend inputs $top_spef $tile_spef
  if {$early_dir ne ""} {
    lappend inputs $early_top_spef $early_tile_spef
  }
}
set missing 0
foreach file $inputs {
  puts "flat_timing input $file"
  if {![file isfile $file]} {
    puts "Error: missing file $file"
    incr missing
  }
}
if {$missing} {
  fail "$missing missing files"
}

# LIBRARIES AND NETLISTS
foreach library $libraries {
  read_liberty $library
}

strict "netlists" {
  read_verilog $tile_netlist
  read_verilog $top_netlist
  link_design tf_top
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

set tiles [lsort -dictionary [lmap tile [get_cells -hierarchical -filter "ref_name == tf_tile"] {get_full_name $tile}]]
set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"]
puts "flat_timing: [llength [get_cells -hierarchical *]] instances, [llength $srams] SRAM macros, tiles: [join $tiles {, }]"
if {[llength $tiles] != $tile_count} {
  fail "found [llength $tiles] tf_tile instances, expected $tile_count"
}

# PARASITICS
# The SPEFs come from flat layouts, so a slash inside a name is escaped by
# their divider and matches the escaped names of the Verilog netlists.
if {$no_spef} {
  puts "flat_timing: FLAT_NO_SPEF is set, so no parasitics are read and the clocks stay ideal."
  puts "flat_timing: this run is for development and is not the flat timing check."
} else {
  if {$early_dir eq ""} {
    puts "flat_timing: coupling capacitance counted $coupling times"
    strict "parasitics of tf_top" {
      read_spef -coupling_reduction_factor $coupling $top_spef
    }
    foreach tile $tiles {
      strict "parasitics of $tile" [list read_spef -coupling_reduction_factor $coupling -path $tile $tile_spef]
    }
  } else {
    # Late paths read the SPEFs of FLAT_SIGNOFF_DIR, early paths those of
    # FLAT_EARLY_SIGNOFF_DIR with their coupling left out: two named sets of
    # parasitics, which one scene takes as its maximum and its minimum.
    puts "flat_timing: late parasitics from $signoff_dir, early ones from $early_dir without coupling"
    strict "late parasitics of tf_top" {
      read_spef -name late $top_spef
    }
    strict "early parasitics of tf_top" {
      read_spef -name early -coupling_reduction_factor 0 $early_top_spef
    }
    foreach tile $tiles {
      strict "late parasitics of $tile" [list read_spef -name late -path $tile $tile_spef]
      strict "early parasitics of $tile" [list read_spef -name early -coupling_reduction_factor 0 -path $tile $early_tile_spef]
    }
    strict "scene" {
      define_scene split -mode default -liberty $libraries -spef_min early -spef_max late
    }
  }

  # Every set of parasitics read must annotate the design.
  set parasitic_sets [expr {$early_dir eq "" ? [list ""] : [list late early]}]
  foreach parasitic_set $parasitic_sets {
    set name_option [expr {$parasitic_set eq "" ? {} : [list -name $parasitic_set]}]
    sta::redirect_string_begin
    report_parasitic_annotation {*}$name_option -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found \d+ unannotated} $annotation]} {
      fail "report_parasitic_annotation gave no count"
    }

    # A tie cell that drives several tile outputs appears in the netlist as
    # one net with assign statements, and the timer then finds the top's part
    # of only one of them. Such constant nets, and drivers without a load, are
    # counted apart because they carry no timing.
    set unannotated {}
    set constant 0
    set unloaded 0
    foreach line [split $annotation "\n"] {
      if {![regexp {^ (\S+)$} $line -> name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        lappend unannotated $name
        continue
      }
      if {[get_property [get_cells -of_objects $pin] ref_name] in {sg13g2_tiehi sg13g2_tielo}} {
        incr constant
        continue
      }
      set loads 0
      set connected [$pin connected_pin_iterator]
      while {[$connected has_next]} {
        set other [$connected next]
        if {[[$other instance] is_leaf] && [get_property $other direction] eq "input"} {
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
    puts "flat_timing: not counted: $constant tie cell outputs, $unloaded drivers without a load"
    if {[llength $unannotated]} {
      puts [join [lrange $unannotated 0 40] "\n"]
      fail "[llength $unannotated] drivers have no or partial parasitics"
    }
  }
}

# CONSTRAINTS
# The port budgets count from the mean clock arrival at the registers, which
# the SDC measures only when told that the tree is built.
set clock_tree_built [expr {!$no_spef}]
strict "constraints $sdc" [list source $sdc]

if {!$no_spef} {
  set_propagated_clock [all_clocks]
}
set_operating_conditions -analysis_type on_chip_variation

# FLAT SLACK
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set setup_count [sta::endpoint_violation_count max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
set hold_count [sta::endpoint_violation_count min]

puts "\nFlat timing of tf_top, mode $mode, corner $cell_corner"
puts [format "%-6s %10s %12s %10s" check "WNS (ns)" "TNS (ns)" violating]
puts [format "%-6s %10s %12.3f %10d" setup [slack_text $setup_wns] $setup_tns $setup_count]
puts [format "%-6s %10s %12.3f %10d" hold [slack_text $hold_wns] $hold_tns $hold_count]

puts "\nWorst setup path"
report_checks -path_delay max -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3
puts "\nWorst hold path"
report_checks -path_delay min -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3

# SELECT LOOP
# As at the tile level, the loop ends at the data inputs of the registers
# under the select unit. The prefix is compared as a string, because the
# brackets in the tile names would act as patterns.
set data_pins [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "name == D"]
set loop_rows {}
set worst_loop {}
foreach tile $tiles {
  set prefix $tile/$select_instance/
  set loop_pins {}
  foreach pin $data_pins {
    if {[string equal -length [string length $prefix] $prefix [get_full_name $pin]]} {
      lappend loop_pins $pin
    }
  }
  if {![llength $loop_pins]} {
    fail "no register data pins under $prefix"
  }
  set ends [find_timing_paths -to $loop_pins -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    fail "no constrained path into the registers under $prefix"
  }
  set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
  set endpoint [get_full_name [[[lindex $ends 0] path] pin]]
  lappend loop_rows [list $tile [llength $loop_pins] $slack $endpoint]
  if {![llength $worst_loop] || $slack < [lindex $worst_loop 1]} {
    set worst_loop [list $loop_pins $slack]
  }
}

puts "\nSelect loop worst setup slack"
puts [format "%-18s %-6s %-6s %6s %10s  %s" instance corner mode pins "slack (ns)" endpoint]
foreach row $loop_rows {
  lassign $row tile count slack endpoint
  puts [format "%-18s %-6s %-6s %6d %10s  %s" $tile $corner $mode $count [slack_text $slack] $endpoint]
}
puts ""

puts "Worst select loop path"
report_checks -path_delay max -to [lindex $worst_loop 0] -format full_clock_expanded -fields {slew cap fanout} -digits 3

# PATH GROUPS
# The worst setup and hold path of each kind of top path. A group that no
# path reaches stops the run, since its pattern would then be stale.
set tile_cells [get_cells -hierarchical -filter "ref_name == tf_tile"]
proc tile_pins {cells pattern} {
  get_pins -of_objects $cells -filter "name =~ $pattern"
}
set link_cells [get_cells -hierarchical -filter "ref_name == sg13g2_dllrq_1"]
set groups [list \
  "SRAM read" [list -from $srams] \
  "SRAM address and data" [list -to [get_pins -of_objects $srams -filter "direction == input"]] \
  "context bus" [list -through [tile_pins $tile_cells ctx_*]] \
  "track merge" [list -through [concat [tile_pins $tile_cells trk_*]]] \
  "input ports" [list -from [all_inputs -no_clocks]] \
  "output ports" [list -to [all_outputs]] \
  "scan links" [list -through [concat [tile_pins $tile_cells scan_*] [get_pins -of_objects $link_cells -filter "name == D"]]]]
puts "\nWorst paths by group"
puts [format "%-24s %-6s %-6s %10s %10s  %s" group corner mode "setup" "hold" "setup endpoint"]
foreach {group selection} $groups {
  set slacks {}
  set endpoint -
  foreach kind {max min} {
    set ends [find_timing_paths {*}$selection -path_delay $kind -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      lappend slacks none
      continue
    }
    lappend slacks [slack_text [sta::time_sta_ui [[lindex $ends 0] slack]]]
    if {$kind eq "max"} {
      set endpoint [get_full_name [[[lindex $ends 0] path] pin]]
    }
  }
  if {[lindex $slacks 0] eq "none" && [lindex $slacks 1] eq "none" && $mode ne "shift"} {
    fail "no path in the group $group"
  }
  puts [format "%-24s %-6s %-6s %10s %10s  %s" $group $corner $mode {*}$slacks $endpoint]
}
puts ""

# RESULT
if {$no_spef} {
  puts "flat_timing $mode $corner: setup WNS [slack_text $setup_wns] hold WNS [slack_text $hold_wns] (no parasitics, ideal clocks: not a check)"
} else {
  puts "flat_timing $mode $corner: setup WNS [slack_text $setup_wns] hold WNS [slack_text $hold_wns]"
}
