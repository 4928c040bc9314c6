# ============================================================================
# node_bank_bit_tied.tcl
# Deliberate test bug: one node bank data bit tied low
# ============================================================================

# Write data bit 17 of lane 2's node bank comes from a tie-low cell, so every
# word stored with that bit set reads back wrong and BIST must flag the macro.
set source build/oit_top/stages/8_final.odb
if {[info exists ::env(GATESIM_TOP_ODB)]} {
  set source $::env(GATESIM_TOP_ODB)
}
read_db $source
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[string match TIELO* [[$inst getMaster] getName]]} {
    set low [[$inst findITerm L] getNet]
    break
  }
}

foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [string match {g_lane?2?.*} $name]} {
    set bank $inst
    break
  }
}

set data [$bank findITerm {wd_in[17]}]
$data disconnect
$data connect $low
puts "tied wd_in\[17\] of [$bank getName] to [$low getName]"

# The damaged database replaces the built one, as in a copy of the
# project that a fault run makes.
write_db $source
