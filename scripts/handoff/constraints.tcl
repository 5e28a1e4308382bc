source [file join [file dirname [info script]] common.tcl]

set handoff_step constraints
set corner [setting HANDOFF_CORNER]
set mode [setting HANDOFF_MODE]
if {![dict exists $corner_names $corner] || $mode ni {func shift mbist}} {
  fail "HANDOFF_CORNER must be slow, typ or fast, and HANDOFF_MODE func, shift or mbist"
}
set handoff_step "constraints $mode $corner"
set odb [setting HANDOFF_ODB]
set sdc [setting HANDOFF_SDC]
set output [setting HANDOFF_OUTPUT]
set copy [expr {[info exists ::env(HANDOFF_COPY)] && $::env(HANDOFF_COPY)}]

set libraries [concat [cell_libraries $corner] [list [setting HANDOFF_TILE_LIB]]]
set inputs [concat $libraries [list $odb $sdc]]
if {!$copy} {
  set spef [setting HANDOFF_SPEF]
  lappend inputs $spef
}
require_files $inputs

# DESIGN
foreach library $libraries {
  read_liberty $library
}
read_db $odb
plain_names
if {!$copy} {
  read_spef_file $spef
}

# CONSTRAINTS
# The project's constraints find the register nearest the mean clock
# arrival with sign-off's helper, on the extracted layout as sign-off does.
# The hand-off copy names that register itself and must read alone, so any
# file it sources must lie beside it.
if {$copy} {
  rename source source_anywhere
  proc source {file args} {
    if {[file dirname [file normalize $file]] ne [file dirname [file normalize $::sdc]]} {
      error "the hand-off constraints source $file"
    }
    uplevel 1 [list source_anywhere $file {*}$args]
  }
  set tf_top_corner $corner
} else {
  set clock_tree_built 1
}
strict "constraints $sdc" [list source $sdc]

if {[llength $outside] != 4 || [lindex $outside 2] ne "-reference_pin"} {
  fail "the port budgets count from '$outside', not from a register"
}
set pin [get_full_name [lindex $outside 3]]
puts "constraints $mode $corner: reference register $pin"

set file [open $output.register w]
puts $file $pin
close $file
write_sdc -no_timestamp -digits 6 $output
