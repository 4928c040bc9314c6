# ============================================================================
# floorplan.tcl
# Top outline, tile columns, lane macros and south pins
# ============================================================================

source [file join [file dirname [info script]] .. common load.tcl]

load_netlist $::env(SYNTH_NETLIST)
set block [ord::get_db_block]
set db    [ord::get_db]

proc size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# A row of the die, west to east: tile, its lane's node bank and head table,
# lane logic, the shared spine, then the mirror image. Four such rows stand
# on a band at the south edge that holds the port registers.
lassign [size oit_tile]          tile_width tile_height
lassign [size fakeram_256x64]    bank_width bank_height
lassign [size fakeregfile_32x46] table_width table_height

set margin      $::env(TOP_MARGIN)
set macro_gap   $::env(TOP_MACRO_GAP)
set lane_width  $::env(TOP_LANE_WIDTH)
set spine_width $::env(TOP_SPINE_WIDTH)
set tile_gap    $::env(TOP_TILE_CHANNEL)
set port_band   $::env(TOP_PORT_BAND)
set rows        4

set side_width [expr {$tile_width + $macro_gap + $bank_width + $lane_width}]
set die_width  [expr {0.432 * ceil((2 * $side_width + $spine_width + 2 * $margin) / 0.432)}]
set die_height [expr {0.27 * ceil(($port_band + $rows * $tile_height + ($rows - 1) * $tile_gap + 2 * $margin) / 0.27)}]

initialize_floorplan \
  -site      $::env(PLACE_SITE) \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

source $::env(MAKE_TRACKS)

# ----------------------------------------------------------------------------
# Tiles and lane macros
# ----------------------------------------------------------------------------

# Lanes 0 to 3 form the west column from south to north, mirrored (MY) so
# that their pins face the spine, and lanes 4 to 7 the east column in R0.
# The macros' pins, all on their own west edge, face the spine too.
set east_tile_x [expr {$die_width - $margin - $tile_width}]

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    continue
  }
  set west [expr {$lane < $rows}]
  set row  [expr {$lane % $rows}]
  set row_y [expr {$margin + $port_band + $row * ($tile_height + $tile_gap)}]

  switch $master {
    oit_tile {
      set x [expr {$west ? $margin : $east_tile_x}]
      set y $row_y
    }
    fakeram_256x64 {
      set x [expr {$west ? $margin + $tile_width + $macro_gap : $east_tile_x - $macro_gap - $bank_width}]
      set y [expr {$row_y + ($tile_height - $bank_height - $macro_gap - $table_height) / 2}]
    }
    fakeregfile_32x46 {
      set x [expr {$west ? $margin + $tile_width + $macro_gap + $bank_width - $table_width : $east_tile_x - $macro_gap - $bank_width}]
      set y [expr {$row_y + ($tile_height + $bank_height + $macro_gap - $table_height) / 2}]
    }
    default {
      continue
    }
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [expr {$west ? "MY" : "R0"}]
}

# ----------------------------------------------------------------------------
# Rows, taps and ties
# ----------------------------------------------------------------------------

source $::env(TAPCELL_TCL)

foreach {tie_cell tie_pin} [concat $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  set tie_lib [get_name [get_property [lindex [get_lib_cell $tie_cell] 0] library]]
  repair_tie_fanout -separation 5 $tie_lib/$tie_cell/$tie_pin
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every port is on the south edge, on M5 and M7, where the placer's pin
# assignment keeps each bus near its port registers at the foot of the spine.
place_pins -hor_layers M4 -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks \
  -exclude left:* -exclude right:* -exclude top:*

save_stage $::env(STAGE_DB)
