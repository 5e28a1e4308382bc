# Hold buffers of a database (sg13g2_dlygate4sd3_1), and how many of them
# drive an SRAM pin. Usage: openroad -exit hold_buffers.tcl with HOLD_ODB set.
read_db $::env(HOLD_ODB)
set total 0
set sram 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_dlygate4sd3_1"} continue
  incr total
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[string match RM_IHPSG13_* [[[$load getInst] getMaster] getName]]} {
        incr sram
        break
      }
    }
  }
}
puts "hold_buffers $total on_sram_pins $sram"
