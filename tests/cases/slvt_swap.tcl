# ============================================================================
# slvt_swap.tcl
# Deliberate test bug: tile logic moved to SLVT
# ============================================================================

# Swaps every LVT cell of the routed tile for its SLVT twin, which has the
# same footprint and pins, so that the SLVT share check must fail.
read_db build/oit_tile/stages/8_final.odb
set db    [ord::get_db]
set block [ord::get_db_block]

# Spare cells are dont_touch and keep their masters.
set swapped 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    continue
  }
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin]} {
    continue
  }
  set master [$db findMaster $twin]
  if {$master ne "NULL" && [$inst swapMaster $master]} {
    incr swapped
  }
}
puts "swapped $swapped cells to SLVT"

write_db build/oit_tile/stages/8_final.odb
