# ============================================================================
# pin_off_edge.tcl
# Deliberate test bug: one tile pin moved east
# ============================================================================

# Moves the first signal pin of the stitched tile to the east edge of the
# die, which the floorplan and scan target check must report.
read_db build/oit_tile/stages/5_2_stitch.odb
set block [ord::get_db_block]
set die   [$block getDieArea]

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set width  [expr {[$box xMax] - [$box xMin]}]
      set bottom [$box yMin]
      set top    [$box yMax]
      set layer  [$box getTechLayer]
      odb::dbBox_destroy $box
      odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $bottom [$die xMax] $top
      break
    }
    break
  }
  puts "moved [$bterm getName] to the east edge"
  break
}

write_db build/oit_tile/stages/5_2_stitch.odb
