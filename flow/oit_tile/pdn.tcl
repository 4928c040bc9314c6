# ============================================================================
# pdn.tcl
# Tile supply grid and reserved M6 tracks
# ============================================================================

source [file join [file dirname [info script]] .. common load.tcl]

load_stage $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

connect_supplies

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# The supply pins are the M6 straps, which the top joins from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Reserved M6 tracks
# ----------------------------------------------------------------------------

# One M6 track in three outside the supply straps is blocked across the
# whole tile, so that the top's buses can cross it there.
set layer     [[ord::get_db_tech] findLayer $::env(TILE_FREE_TRACK_LAYER)]
set step      $::env(TILE_FREE_TRACK_STEP)
set half      [expr {[$layer getWidth] / 2}]
set spacing   [$layer getSpacing]
set die       [$block getDieArea]

set straps {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend straps [list [$box yMin] [$box yMax]]
      }
    }
  }
}

set grid [$block findTrackGrid $layer]
set reserved 0
set clear_tracks 0
foreach y [$grid getGridY] {
  set low  [expr {$y - $half}]
  set high [expr {$y + $half}]
  set clear 1
  foreach strap $straps {
    lassign $strap strap_low strap_high
    if {$high + $spacing > $strap_low && $low - $spacing < $strap_high} {
      set clear 0
      break
    }
  }
  if {!$clear} {
    continue
  }
  if {$clear_tracks % $step == 0} {
    odb::dbObstruction_create $block $layer [$die xMin] $low [$die xMax] $high
    incr reserved
  }
  incr clear_tracks
}
puts "Reserved $reserved of $clear_tracks M6 tracks outside the straps for the top's buses"

save_stage $::env(STAGE_DB)
