# ============================================================================
# pdn.tcl
# Top supply mesh, tile and memory connections
# ============================================================================

source [file join [file dirname [info script]] .. common load.tcl]

load_stage $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

connect_supplies

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Macro classes
# ----------------------------------------------------------------------------

# Hardened tiles bring their supply pins on M6 and the memories on M4, so
# each master is sorted by the layer of its supply pins.
set tile_masters   {}
set memory_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set top_level 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
  switch $top_level {
    6       { lappend tile_masters   [$master getName] }
    4       { lappend memory_masters [$master getName] }
    default { utl::error FLW 40 "[$master getName] has supply pins on routing level $top_level" }
  }
}
set tile_masters   [lsort -unique $tile_masters]
set memory_masters [lsort -unique $memory_masters]
puts "Tiles: $tile_masters, memories: $memory_masters"

# ----------------------------------------------------------------------------
# Bump array
# ----------------------------------------------------------------------------

# The bumps sit at TOP_BUMP_PITCH over the die in a checkerboard of VDD and
# VSS, centred on the die with half a pad clear of each edge.
set bump_pitch $::env(TOP_BUMP_PITCH)
set bump_pad   $::env(TOP_BUMP_PAD)

set die  [$block getDieArea]
set core [$block getCoreArea]
set columns   [expr {int(floor(([um [$die dx]] - $bump_pad) / $bump_pitch)) + 1}]
set bump_rows [expr {int(floor(([um [$die dy]] - $bump_pad) / $bump_pitch)) + 1}]
set first_column [expr {[um [$die xCenter]] - ($columns - 1) * $bump_pitch / 2.0}]
set first_row    [expr {[um [$die yCenter]] - ($bump_rows - 1) * $bump_pitch / 2.0}]
puts [format "Bumps: %d columns from x %.3f, %d rows from y %.3f, pitch %.1f um" \
  $columns $first_column $bump_rows $first_row $bump_pitch]

# Straps of M7 to M9 come in VSS and VDD pairs, a whole number of pairs per
# bump pitch, with a pair centred on every bump column or row. pdngen
# measures the offset to a strap's centre and starts each pair with VSS, so
# the VSS strap lies a quarter pair pitch before the bump line and the VDD
# strap a quarter after it. The offset is rounded to the layer's tracks.
proc add_pair_stripes {layer_name width pairs bump_line core_edge} {
  global bump_pitch
  set pitch  [expr {$bump_pitch / double($pairs)}]
  set track  [um [[[ord::get_db_tech] findLayer $layer_name] getPitch]]
  set offset [expr {$bump_line - $pitch / 4.0 - $core_edge}]
  set offset [expr {$offset - $pitch * floor($offset / $pitch)}]
  set offset [expr {$track * round($offset / $track)}]
  add_pdn_stripe -grid core -layer $layer_name -width $width -spacing [expr {$pitch / 2.0 - $width}] \
    -pitch $pitch -offset $offset
}

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M1, M2 and M6 follow the tile's own grid, so the spine's cells see the
# same rails and straps. M5 has twice the tile's straps, because the rails
# between them carry the SRAMs' clock buffers. M7 to M9 form the mesh over
# the whole block and carry the block pins on M9. Each has eight pairs per
# bump pitch, so every pad covers two whole M9 straps of its own net. M8 and
# M9 carry no signals and take the widest strap that keeps 1 um from the
# other net at this pitch.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pair_stripes M7 0.544 8 $first_column [um [$core xMin]]
add_pair_stripes M8 2.0   8 $first_row    [um [$core yMin]]
add_pair_stripes M9 2.0   8 $first_column [um [$core xMin]]

# pdngen's default via arrays break the deck's 45 nm cut spacing on V6 and
# the GDS check on V8, so both get an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

# The tiles' M6 straps are their supply pins, joined by the M7 mesh above.
define_pdn_grid -name tiles -macro -cells $tile_masters -voltage_domains CORE \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]

add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

# The memories' rails run on M4 across the whole macro, and their obstructions
# end at M4. Each grid crosses the rails with M5 straps every 0.54 um and
# joins them to the core's M6 straps that pass over. A head
# table draws as much as a node bank on a seventh of its area, so its grid
# adds dense M6 straps down from the M7 mesh. The node banks keep M6 free
# for the walker buses that cross them. The grids keep no halo above and
# below, so that the core's M5 straps still reach the short row between a
# node bank and its head table.
foreach {grid master m6_pitch} {node_banks fakeram_256x64 0 head_tables fakeregfile_32x46 1.08} {
  if {$master ni $memory_masters} {
    utl::error FLW 42 "$master is not among the memories: $memory_masters"
  }
  define_pdn_grid -name $grid -macro -cells $master -voltage_domains CORE \
    -halo [list $::env(MACRO_ROWS_HALO_X) 0]

  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.15 -pitch 0.54 -offset 0.200
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}

  if {$m6_pitch > 0} {
    add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 0.300
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
  }
}

pdngen

# ----------------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------------

# Each bump feeds the M9 straps of its own net that lie wholly under its
# pad, at four points along each, and the south-west bump is VDD. The points
# are written for the sign-off drop analysis, one a line: net, layer, x and
# y in um.
set layer [[ord::get_db_tech] findLayer M9]
set points {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $bump_rows} {incr row} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x [expr {$first_column + $column * $bump_pitch}]
    set y [expr {$first_row + $row * $bump_pitch}]
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        set centre [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set reach  [expr {abs($centre - $x) + [um [expr {[$box xMax] - [$box xMin]}]] / 2.0}]
        if {$reach > $bump_pad / 2.0 || [um [$box yMin]] > $y || $y > [um [$box yMax]]} {
          continue
        }
        foreach step {-1.5 -0.5 0.5 1.5} {
          lappend points [format "%s M9 %.3f %.3f" $net $centre [expr {$y + $step * $bump_pad / 4.0}]]
        }
      }
    }
  }
}
file mkdir $::env(REPORT_DIR)
set file [open $::env(REPORT_DIR)/bump_points.txt w]
puts $file [join [lsort -unique $points] \n]
close $file
puts "[llength $points] feed points under [expr {$columns * $bump_rows}] bumps"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_stage

save_stage $::env(STAGE_DB)
