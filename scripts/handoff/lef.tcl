source [file join [file dirname [info script]] common.tcl]

set handoff_step lef
set odb [setting HANDOFF_ODB]
set output [setting HANDOFF_OUTPUT]
require_files [list $odb]

# Every layer that holds a shape is blocked over the whole block, so the
# integrator routes over it on the free layers only.
read_db $odb
write_abstract_lef -bloat_occupied_layers $output
puts "lef: wrote $output"
