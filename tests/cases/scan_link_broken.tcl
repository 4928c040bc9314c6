# ============================================================================
# scan_link_broken.tcl
# Deliberate test bug: one top chain link skips a flop
# ============================================================================

# A scan flop of the top that follows another one directly takes its scan
# input from that flop's own scan input, so the skipped flop leaves its chain.
set source build/oit_top/stages/8_final.odb
if {[info exists ::env(GATESIM_TOP_ODB)]} {
  set source $::env(GATESIM_TOP_ODB)
}
read_db $source
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm SI] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      set skipped [$iterm getInst]
    }
  }
  if {[info exists skipped]} {
    set flop $inst
    break
  }
}

set link [$flop findITerm SI]
$link disconnect
$link connect [[$skipped findITerm SI] getNet]
puts "[$flop getName] now skips [$skipped getName]"

# The damaged database replaces the built one, as in a copy of the
# project that a fault run makes.
write_db $source
