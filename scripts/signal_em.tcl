# Current density on signal wires: a bound for every net of the assembled
# design, tiles included.
#
# A signal net's wire near its driver carries the charge of the whole net
# each time it rises. The bound takes the net's capacitance at the slow
# corner (pins and wires from sign-off's slow SPEF, the larger of the two
# extractions), the highest supply of any corner (1.32 V) and one full charge
# in every clock cycle, which only a clock net reaches, and compares the
# average current with the smallest DC limit that the technology LEF gives a
# signal route: the narrowest wire on Metal1 to Metal5, or one cut of Via1
# to Via4. A net under that limit is within the limits on any route it has.
#
# Settings (environment): SIGNAL_EM_SIGNOFF_DIR, the sign-off folder with
# tf_tile and tf_top; SIGNAL_EM_TECH_LEF; SIGNAL_EM_PERIOD (ns, 8.316);
# SIGNAL_EM_VOLTAGE (V, 1.32); SIGNAL_EM_SCALE (1), which multiplies every
# current, for the check's self-test.
source [file join [file dirname [info script]] handoff common.tcl]

set handoff_step signal_em
set signoff_dir [setting SIGNAL_EM_SIGNOFF_DIR]
set tech_lef [setting SIGNAL_EM_TECH_LEF]
set period [setting SIGNAL_EM_PERIOD 8.316]
set voltage [setting SIGNAL_EM_VOLTAGE 1.32]
set scale [setting SIGNAL_EM_SCALE 1]
require_files [list $tech_lef]

# LIMITS
# Each signal layer's WIDTH and DCCURRENTDENSITY AVERAGE (mA per um of
# width, or mA per cut). A layer without both stops the check.
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4}
set handle [open $tech_lef]
set layer ""
set type ""
array set width {}
array set density {}
array set kind {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
    set layer $name
    continue
  }
  if {$layer eq ""} {
    continue
  }
  if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
    continue
  }
  if {[regexp {^\s*TYPE\s+(\S+)\s*;} $line -> value]} {
    set kind($layer) $value
  } elseif {[regexp {^\s*WIDTH\s+([0-9.]+)\s*;} $line -> value]} {
    set width($layer) $value
  } elseif {[regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.]+)\s*;} $line -> value]} {
    set density($layer) $value
  }
}
close $handle
set limit_ma ""
set limit_layer ""
foreach layer $signal_layers {
  if {![info exists kind($layer)] || ![info exists density($layer)]} {
    fail "the technology LEF gives $layer no DC current limit"
  }
  if {$kind($layer) eq "ROUTING"} {
    if {![info exists width($layer)]} {
      fail "the technology LEF gives $layer no width"
    }
    set value [expr {$density($layer) * $width($layer)}]
    puts [format "limit %-7s %.3f mA (%s mA/um at %s um)" $layer $value $density($layer) $width($layer)]
  } elseif {$kind($layer) eq "CUT"} {
    set value $density($layer)
    puts [format "limit %-7s %.3f mA (one cut)" $layer $value]
  } else {
    fail "$layer is of type $kind($layer)"
  }
  if {$limit_ma eq "" || $value < $limit_ma} {
    set limit_ma $value
    set limit_layer $layer
  }
}

# DESIGN
link_flat slow $signoff_dir ""
set scene [sta::cmd_scene]
set frequency [expr {1e9 / $period}]
set rows {}
foreach net [get_nets -hierarchical *] {
  set capacitance [expr {[$net pin_capacitance $scene max] + [$net wire_capacitance $scene max]}]
  lappend rows [list [expr {$capacitance * $voltage * $frequency * 1e3 * $scale}] $capacitance [get_full_name $net]]
}
if {[llength $rows] < 1000} {
  fail "only [llength $rows] nets in the design"
}
set rows [lsort -real -decreasing -index 0 $rows]
set over 0
foreach row $rows {
  if {[lindex $row 0] > $limit_ma} {
    incr over
  }
}
puts [format "bound: C x %.2f V x %.2f MHz%s, against %.3f mA (%s)" $voltage [expr {$frequency / 1e6}] \
  [expr {$scale == 1 ? "" : " x $scale (self-test)"}] $limit_ma $limit_layer]
puts "worst nets:"
foreach row [lrange $rows 0 9] {
  lassign $row current capacitance name
  puts [format "  %7.1f uA  %6.1f fF  %5.1f%%  %s" [expr {$current * 1e3}] [expr {$capacitance * 1e15}] \
    [expr {100.0 * $current / $limit_ma}] $name]
}
lassign [lindex $rows 0] worst worst_c worst_name
set verdict [expr {$over ? "FAIL" : "PASS"}]
puts [format "%s signal_em: %d nets, worst %.1f uA on %s (%.1f%% of %.3f mA), %d over the limit" \
  $verdict [llength $rows] [expr {$worst * 1e3}] $worst_name [expr {100.0 * $worst / $limit_ma}] $limit_ma $over]
exit [expr {$over ? 1 : 0}]
