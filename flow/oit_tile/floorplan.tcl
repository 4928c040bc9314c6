# ============================================================================
# floorplan.tcl
# Tile outline, rows, taps and west-edge pins
# ============================================================================

source [file join [file dirname [info script]] .. common load.tcl]

load_stage $::env(SYNTH_ODB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# The outline was frozen at RTL freeze, and the top's floorplan and die-area
# goal rest on it. A later netlist keeps it: release 1.2's clock gates would
# have added four rows. The core width is a multiple of 0.432 um (8 sites,
# and whole M3 and M5 pitches) so that a mirrored copy at the top keeps its
# vertical tracks on the top's grid.
set margin_x   0.864
set margin_y   $::env(TILE_MARGIN)
lassign $::env(TILE_CORE_SIZE) core_width core_height
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

puts [format "Synthesized cell area %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $core_width $core_height [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

initialize_floorplan \
  -site      $::env(PLACE_SITE) \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

source $::env(MAKE_TRACKS)

# ----------------------------------------------------------------------------
# Taps and ties
# ----------------------------------------------------------------------------

source $::env(TAPCELL_TCL)

foreach {tie_cell tie_pin} [concat $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  set tie_lib [get_name [get_property [lindex [get_lib_cell $tie_cell] 0] library]]
  repair_tie_fanout -separation 5 $tie_lib/$tie_cell/$tie_pin
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every pin is on the west edge, from north to south: walker tokens, reset,
# clock, test, then the pixel port. The input and output registers are placed
# beside their pins by the timing-driven placer.
set pin_groups [list \
  [get_ports {in_valid in_first in_last in_empty in_slot* in_index* in_depth* in_color*}] \
  [get_ports rst_n] \
  [get_ports clk_core] \
  [get_ports {test_mode scan_en scan_in* scan_out*}] \
  [get_ports {out_ready out_valid credit merge out_data*}]]

set pin_count 0
foreach group $pin_groups {
  incr pin_count [llength $group]
}
set placed_ports [llength [get_ports *]]
if {$pin_count != $placed_ports} {
  utl::error FLW 10 "pin groups hold $pin_count of $placed_ports ports"
}

set pin_layer  $::env(TILE_PIN_LAYER)
set track      [[[ord::get_db_tech] findLayer $pin_layer] getPitch]
set track      [ord::dbu_to_microns $track]
set group_gap  8
set slots      [expr {$pin_count + $group_gap * ([llength $pin_groups] - 1)}]
set pin_step   [expr {$track * floor($core_height / $slots / $track)}]
set pin_y      [expr {$margin_y + $core_height - ($core_height - $pin_step * ($slots - 1)) / 2.0}]
set pin_y      [expr {0.012 + $track * round(($pin_y - 0.012) / $track)}]

foreach group $pin_groups {
  set names {}
  foreach port $group {
    lappend names [get_full_name $port]
  }
  foreach port [lsort -dictionary $names] {
    place_pin -pin_name $port -layer $pin_layer -location [list 0.096 $pin_y] \
      -pin_size {0.192 0.024} -force_to_die_boundary
    set pin_y [expr {$pin_y - $pin_step}]
  }
  set pin_y [expr {$pin_y - $group_gap * $pin_step}]
}

save_stage $::env(STAGE_DB)
