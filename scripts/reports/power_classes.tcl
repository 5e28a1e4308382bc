proc fail {message} {
  puts "FAIL power_classes: $message"
  exit 1
}

foreach name {POWER_ODB POWER_LIBERTY POWER_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [list $::env(POWER_ODB) $::env(POWER_LIBERTY)] {
  if {![file isfile $file]} {
    fail "missing file $file"
  }
}

read_db $::env(POWER_ODB)
read_liberty $::env(POWER_LIBERTY)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(POWER_ODB) has no block"
}

# MASTERS
# Macros (SRAMs, tiles) have no view here, since their power comes with
# their own Liberty or run. A register's clock pin is the one that launches
# its output in the Liberty.
set kinds {}
set clock_pins {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[$master getType] eq "BLOCK"} {
      dict set kinds $name block
      continue
    }
    set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$lib_cell eq ""} {
      dict set kinds $name none
      continue
    }
    if {[$lib_cell is_buffer]} {
      dict set kinds $name buffer
      continue
    }
    if {[$lib_cell is_inverter]} {
      dict set kinds $name inverter
      continue
    }
    if {[string match *lgcp* $name]} {
      dict set kinds $name gate
      dict set clock_pins $name CLK
      continue
    }
    dict set kinds $name other
    foreach arc_set [$lib_cell timing_arc_sets] {
      if {[$arc_set role] in {"Reg Clk to Q" "Latch En to Q"}} {
        dict set kinds $name register
        dict set clock_pins $name [[$arc_set from] name]
        break
      }
    }
  }
}

# CLOCK NETWORK
# Nets are walked from the clk port through buffers, inverters and the clock
# pins of gates. Every buffer or inverter on a clock net belongs to the tree,
# dummy loads included, and a net behind a gate stays gated.
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  fail "[$block getName] has no connected clk port"
}
set roles {}
set other_loads {}
set seen {}
set pending [list [list [$clock_port getNet] 0]]
while {[llength $pending]} {
  set pending [lassign $pending item]
  lassign $item net gated
  if {[dict exists $seen [$net getId]]} continue
  dict set seen [$net getId] 1
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set kind [dict get $kinds $master]
    set pin [$mterm getName]
    if {$kind in {buffer inverter}} {
      set role tree
      set behind $gated
    } elseif {$kind eq "gate" && $pin eq [dict get $clock_pins $master]} {
      set role gate
      set behind 1
    } elseif {$kind eq "register" && $pin eq [dict get $clock_pins $master]} {
      dict set roles [$inst getName] [expr {$gated ? "gated" : "ungated"}]
      continue
    } else {
      dict incr other_loads "$master/$pin"
      continue
    }
    dict set roles [$inst getName] $role
    foreach output [$inst getITerms] {
      if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        lappend pending [list [$output getNet] $behind]
      }
    }
  }
}

# DUMP
# Names lose their escapes, as in sign-off's power table.
set out [open $::env(POWER_OUT).part w]
puts $out "# [file normalize $::env(POWER_ODB)] [$block getName]"
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set role [expr {[dict exists $roles $name] ? [dict get $roles $name] : "-"}]
  puts $out "[string map {\\ {}} $name]\t$master\t[dict get $kinds $master]\t$role"
  incr count
}
close $out
file rename -force $::env(POWER_OUT).part $::env(POWER_OUT)

foreach load [lsort [dict keys $other_loads]] {
  puts "power_classes: clock net ends at $load, [dict get $other_loads $load] pins"
}
puts "power_classes: $count instances of [$block getName], [dict size $roles] on the clock network, from $::env(POWER_ODB)"
