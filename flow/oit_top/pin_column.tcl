# ============================================================================
# pin_column.tcl
# Blocks the tiles' pin column around their pins
# ============================================================================

# The tile's abstract left M1 to M5 open in a 0.5 um column along its pin
# edge, where the tile's own wires to its pins also run. Top wires there
# shorted pins to each other in the merged GDS. This closes the column on
# every layer but for the pins' bands, with the layer's spacing around
# them, and returns the nets on the block's pins, which must be routed
# again.
proc block_pin_columns {master_name width} {
  set master [[ord::get_db] findMaster $master_name]
  set tech   [ord::get_db_tech]
  set column [ord::microns_to_dbu $width]
  set height [$master getHeight]

  set bands [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict lappend bands [[$box getTechLayer] getName] [list [$box yMin] [$box yMax]]
      }
    }
  }

  # A layer stays open over the pins of the layer below it too, and each
  # band keeps PIN_COLUMN_MARGIN um on either side. With only the layer's
  # spacing there, the detailed router found no access point for the tiles'
  # clock pins (DRT-0073).
  set count 0
  set below ""
  foreach name {M1 M2 M3 M4 M5} {
    set layer   [$tech findLayer $name]
    set margin  [expr {max([$layer getSpacing], [ord::microns_to_dbu $::env(PIN_COLUMN_MARGIN)])}]
    set open    {}
    foreach source [list $below $name] {
      if {[dict exists $bands $source]} {
        lappend open {*}[dict get $bands $source]
      }
    }
    set below $name
    set low 0
    if {[llength $open] > 0} {
      foreach band [lsort -integer -index 0 $open] {
        lassign $band bottom top
        set high [expr {$bottom - $margin}]
        if {$high > $low} {
          odb::dbBox_create $master $layer 0 $low $column $high
          incr count
        }
        set low [expr {max($low, $top + $margin)}]
      }
    }
    if {$height > $low} {
      odb::dbBox_create $master $layer 0 $low $column $height
      incr count
    }
  }
  puts "Pin column of $master_name: $count obstructions"

  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getMaster] ne $master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  }
  return [lsort -unique $nets]
}
