# ============================================================================
# weak_clock_tree.tcl
# Deliberate test bug: tile clock buffers made weak
# ============================================================================

# Swaps the tile's clock tree buffers for the weakest buffer of the kit, so
# that the clock-pin slew at the typical corner must exceed 60 ps. The nets
# stay as they are, so the tile's SPEF still reads.
read_db build/oit_tile/stages/8_final.odb
set weak  [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
set block [ord::get_db_block]

set swapped 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]] && [$inst swapMaster $weak]} {
    incr swapped
  }
}
puts "swapped $swapped clock buffers"

write_db build/oit_tile/stages/8_final.odb
