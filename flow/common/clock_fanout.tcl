# CLOCK FANOUT
# The tree builder can hang 16 or 32 buffers on the first net of a gated
# branch, over the Liberty fanout limit of 8. The loads of such a net are
# split by place into groups of at most eight, each behind a new buffer, so
# that every load sees the one extra stage alike.
proc clock_fanout_loads {net} {
  lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }
}

set split 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads [clock_fanout_loads $net]
  if {[llength $loads] <= 8} continue
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  set placed [lsort -real -index 0 [lmap iterm $loads {
    lassign [$iterm getAvgXY] found x y
    list $x $y $iterm
  }]]
  for {set first 0} {$first < [llength $placed]} {incr first $size} {
    set group [lrange $placed $first [expr {$first + $size - 1}]]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load x y iterm
      lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      incr sum_x $x
      incr sum_y $y
    }
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set location [list [expr {$sum_x / double([llength $group]) / $dbu}] \
      [expr {$sum_y / double([llength $group]) / $dbu}]]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location $location \
      -buffer_name clkfanout_$split -net_name clkfanout_net_$split
    incr split
  }
}
puts "Clock fanout buffers: $split"
