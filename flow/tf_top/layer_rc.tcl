# The platform's per-unit values are nominal. Sign-off reads 12% more wire
# capacitance at the slow corner and 12% less at the fast one, which on the
# top's millimetre nets hid 0.4 ns of setup from the flow, so each corner
# gets its own values here.
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
set lines [split [read $file] "\n"]
close $file
foreach corner $::env(CORNERS) {
  set scale [dict get {slow 1.12 fast 0.88 typ 1.0} $corner]
  foreach line $lines {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} continue
    if {[regexp {^(.*-capacitance\s+)(\S+)(.*)$} $line -> head value tail]} {
      set line "$head[expr {$value * $scale}]$tail"
    }
    eval "$line -corner $corner"
  }
}
