# ============================================================================
# scan_enable_tied.tcl
# Deliberate test bug: one tile scan enable tied low
# ============================================================================

# The first scan flop of the routed tile takes its scan enable from a tie-low
# cell. Its chain still traces, but the flush must show the flop capturing
# its functional input.
set source build/oit_tile/stages/8_final.odb
if {[info exists ::env(GATESIM_TILE_ODB)]} {
  set source $::env(GATESIM_TILE_ODB)
}
read_db $source
set block [ord::get_db_block]

# Spare cells and their tie nets are dont_touch and stay out of it.
foreach inst [$block getInsts] {
  if {[string match TIELO* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]
      && ![string match spare_* [$inst getName]]} {
    set low [[$inst findITerm L] getNet]
    break
  }
}

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set flop $inst
    break
  }
}

set enable [$flop findITerm SE]
$enable disconnect
$enable connect $low
puts "tied the scan enable of [$flop getName] to [$low getName]"

# The damaged database replaces the built one, as in a copy of the
# project that a fault run makes.
write_db $source
