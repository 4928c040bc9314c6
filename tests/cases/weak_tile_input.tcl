# ============================================================================
# weak_tile_input.tcl
# Deliberate test bug: weak driver on a tile data input
# ============================================================================

# Swaps the buffer that drives g_lane[5].u_tile/scan_in[3] in the patched
# top for the weakest buffer of the kit, so that the tiles' data-pin slew at
# the slow corner must exceed 72 ps. The net stays as it is, so the top's
# SPEF still reads.
read_db build/oit_top/stages/9_eco.odb
set weak  [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
set block [ord::get_db_block]

set tile ""
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq {g_lane[5].u_tile}} {
    set tile $inst
  }
}
if {$tile eq ""} {
  error "no tile g_lane\[5\].u_tile"
}
set net [[$tile findITerm {scan_in[3]}] getNet]
set driver ""
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
  }
}
if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
  error "scan_in\[3\] of tile 5 is not driven by a buffer"
}
puts "[$driver getName]: [[$driver getMaster] getName] swapped for HB1xp67_ASAP7_75t_L"
$driver swapMaster $weak

write_db build/oit_top/stages/9_eco.odb
