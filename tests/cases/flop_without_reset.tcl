# ============================================================================
# flop_without_reset.tcl
# Deliberate test bug: the pix_valid flop never takes its reset
# ============================================================================

# The flop behind the pix_valid port takes its own output as its next state,
# so it toggles from power-up and no reset reaches it.
set source build/oit_top/stages/8_final.odb
if {[info exists ::env(GATESIM_TOP_ODB)]} {
  set source $::env(GATESIM_TOP_ODB)
}
read_db $source
set block [ord::get_db_block]

# Back from the port through buffers and inverters
set net [[$block findBTerm pix_valid] getNet]
while {![info exists flop]} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set master [[$driver getMaster] getName]
  if {[string match SDFH* $master]} {
    set flop $driver
  } elseif {[regexp {^(BUF|HB|INV)} $master]} {
    set net [[$driver findITerm A] getNet]
  } else {
    error "pix_valid is driven by $master [$driver getName]"
  }
}

set data [$flop findITerm D]
$data disconnect
$data connect [[$flop findITerm QN] getNet]
puts "[$flop getName] now holds its own inverted output"

# The damaged database replaces the built one, as in a copy of the
# project that a fault run makes.
write_db $source
