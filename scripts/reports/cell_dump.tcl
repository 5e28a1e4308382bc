proc fail {message} {
  puts "Error: cell_dump: $message"
  exit 1
}

foreach name {DUMP_ODB DUMP_LIBERTY DUMP_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [list $::env(DUMP_ODB) $::env(DUMP_LIBERTY)] {
  if {![file isfile $file]} {
    fail "missing file $file"
  }
}

read_db $::env(DUMP_ODB)
read_liberty $::env(DUMP_LIBERTY)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(DUMP_ODB) has no block"
}

set kinds {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$lib_cell eq ""} {
      dict set kinds $name -
    } else {
      dict set kinds $name [expr {[get_property $lib_cell is_buffer] ? 1 : 0}]
    }
  }
}

# One line for each instance: name, master, master type, and 1 for a buffer,
# 0 for another Liberty cell or - for a master that the Liberty lacks.
set out [open $::env(DUMP_OUT).part w]
puts $out "# [file normalize $::env(DUMP_ODB)] [$block getName]"
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  puts $out "[$inst getName]\t$name\t[$master getType]\t[dict get $kinds $name]"
  incr count
}
close $out
file rename -force $::env(DUMP_OUT).part $::env(DUMP_OUT)
puts "cell_dump: $count instances of [$block getName] from $::env(DUMP_ODB)"
