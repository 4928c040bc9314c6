# ============================================================================
# views.tcl
# Tile abstract and timing model of one corner
# ============================================================================

source [file join [file dirname [info script]] .. common load.tcl]
source [file join [file dirname [info script]] .. common input_checks.tcl]

# One corner a session: with several loaded, every view gets the slow
# corner's clock-to-output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set tags   [dict create slow {WC SS} fast {BC FF} typical {TC TT}]
lassign [dict get $tags $corner] orfs_corner lib_corner

source $::env(PLATFORM_TCL)
foreach lib $::env(${orfs_corner}_NLDM_LIB_FILES) {
  read_liberty $lib
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${lib_corner}_nldm_220122.lib.gz
read_db $::env(VIEW_ODB)

# The routed tile is timed with its tree and its extracted wires.
set ::tile_views 1
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
read_spef $::env(VIEW_SPEF)

# The top's tree reaches the tile's clock pin at 22 to 28 ps at the slow
# corner in run 8, 18 to 23 at typical and 16 to 21 at fast. A transition
# adds no delay to the arcs, unlike a driving cell.
set clock_slew [dict get {slow 25 typical 20 fast 18} $corner]
set_input_transition $clock_slew [get_ports clk_core]

# The model is written ahead of any search from a port. After one, the
# clock-to-output arcs came out 27 ps longer.
set views [file dirname $::env(VIEW_LIB)]
file mkdir $views
write_timing_model -library_name oit_tile_$corner $::env(VIEW_LIB)

# ----------------------------------------------------------------------------
# Input checks
# ----------------------------------------------------------------------------

# Each data input also carries a slew limit, so that the top drives the long
# nets to the northern tiles through repeaters. Without it a single buffer
# drove 200 um of wire into a scan input at 322 ps. The top's repair keeps to
# the limit on its own parasitics, and sign-off read 78.6 ps at SS against a
# limit of 80 (run 19), so the limit stays 10 ps under the 80 ps allowed.
write_input_checks $::env(VIEW_LIB) 70

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# In the abstract the reserved tracks and the supply straps are all that is
# open on M6, and M1 to M5 are blocked whole, so the top routes across the
# tile only on the reserved tracks.
if {$corner eq "typical"} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set tech  [ord::get_db_tech]
  set free  [$tech findLayer $::env(TILE_FREE_TRACK_LAYER)]

  set reserved {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $free} {
      lappend reserved [list [$box yMin] [$box yMax]]
    }
  }
  foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $free} {
          lappend reserved [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set reserved [lsort -integer -index 0 $reserved]

  # The pins' own column on the west edge stays open for access.
  set pin_column [ord::microns_to_dbu 0.5]
  set left  [expr {[$die xMin] + $pin_column}]
  set rects {}
  foreach name {M1 M2 M3 M4 M5} {
    lappend rects [list $name $left [$die yMin] [$die xMax] [$die yMax]]
  }

  set spacing [$free getSpacing]
  set low [$die yMin]
  foreach track $reserved {
    lassign $track track_low track_high
    set high [expr {$track_low - $spacing}]
    if {$high > $low} {
      lappend rects [list [$free getName] $left $low [$die xMax] $high]
    }
    set low [expr {max($low, $track_high + $spacing)}]
  }
  if {[$die yMax] > $low} {
    lappend rects [list [$free getName] $left $low [$die xMax] [$die yMax]]
  }

  # The tile's own wires to its pins run in the pin column too, and top
  # wires there shorted pins to each other. The column is closed on M1 to M5
  # but for bands around the pins of a layer and of the layer below it, each
  # with 0.1 um on either side, which the detailed router needs to reach
  # the clock pin. The top's routing stage adds the same obstructions to
  # layouts made with an older abstract.
  set bands [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend bands [[$box getTechLayer] getName] [list [$box yMin] [$box yMax]]
      }
    }
  }
  set below ""
  foreach name {M1 M2 M3 M4 M5} {
    set layer  [$tech findLayer $name]
    set margin [expr {max([$layer getSpacing], [ord::microns_to_dbu 0.1])}]
    set open   {}
    foreach source [list $below $name] {
      if {[dict exists $bands $source]} {
        lappend open {*}[dict get $bands $source]
      }
    }
    set below $name
    set low [$die yMin]
    foreach band [lsort -integer -index 0 $open] {
      lassign $band bottom top
      if {$bottom - $margin > $low} {
        lappend rects [list $name [$die xMin] $low $left [expr {$bottom - $margin}]]
      }
      set low [expr {max($low, $top + $margin)}]
    }
    if {[$die yMax] > $low} {
      lappend rects [list $name [$die xMin] $low $left [$die yMax]]
    }
  }

  write_abstract_lef $::env(VIEW_LEF)

  # write_abstract_lef merges each layer's obstructions into one rectangle,
  # which would close the reserved tracks, so its OBS section is replaced.
  set file [open $::env(VIEW_LEF)]
  set lef [read $file]
  close $file
  set obs "  OBS\n"
  set layer ""
  foreach rect $rects {
    lassign $rect name x0 y0 x1 y1
    if {$name ne $layer} {
      append obs "    LAYER $name ;\n"
      set layer $name
    }
    append obs [format "      RECT %.3f %.3f %.3f %.3f ;\n" \
      [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
  }
  append obs "  END\n"
  if {![regsub {\n  OBS\n.*?\n  END\n} $lef "\n$obs" lef]} {
    utl::error FLW 30 "no OBS section in $::env(VIEW_LEF)"
  }
  set file [open $::env(VIEW_LEF) w]
  puts -nonewline $file $lef
  close $file
}
