# ============================================================================
# views.tcl
# Tile abstract and timing model of one corner
# ============================================================================

source [file join [file dirname [info script]] .. common load.tcl]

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

# write_timing_model clears the derates while it measures and gives each
# setup and hold check one value, at the slew of the SDC's port driver. The
# top derates delay arcs only, and its wires bring up to 350 ps of slew to
# the pins. On scan_in[2] at the slow corner the lost derates made the setup
# check 14 ps optimistic, and the driver's 14 ps of slew, against 154 ps in
# the top, another 25 ps. The checks are measured again here with the
# derates at each slew of the index, and replace the written ones as tables.
set check_slews {5 20 40 80 160 320}
set inputs [all_inputs -no_clocks]

# Each data input also carries a slew limit, so that the top drives the long
# nets to the northern tiles through repeaters. Without it a single buffer
# drove 200 um of wire into a scan input at 322 ps.
set input_slew_limit 80
set data_pins [lmap port $inputs {get_full_name $port}]

# OpenSTA has no command that removes a driving cell, and the cell would
# hold the pin slew. A driver without a cell leaves the slew to
# set_input_transition.
foreach port $inputs {
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall min_max
}

# Check of the worst path from one pin edge, against the clock at the pin.
# Setup is the data delay plus the flop's setup less the clock latency, and
# hold the clock latency plus the flop's hold less the data delay.
proc check_value {port edge delay} {
  set ends [find_timing_paths -path_delay $delay -${edge}_from $port \
    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return {}
  }
  set end   [lindex $ends 0]
  set start [get_property [lindex [get_property $end points] 0] arrival]
  set data  [expr {[sta::time_sta_ui [$end data_arrival_time]] - $start}]
  set check [sta::time_sta_ui [$end margin]]
  set clock [sta::time_sta_ui [$end target_clk_delay]]
  if {$delay eq "max"} {
    return [expr {$data + $check - $clock}]
  }
  return [expr {$clock + $check - $data}]
}

# Checks at each pin slew
set measured [dict create]
foreach slew $check_slews {
  set_input_transition $slew $inputs
  foreach port $inputs {
    foreach edge {rise fall} {
      foreach delay {max min} {
        set value [check_value $port $edge $delay]
        if {$value ne ""} {
          dict lappend measured [list [get_full_name $port] $delay $edge] [format %.5f $value]
        }
      }
    }
  }
}

# Tables in place of the written checks
set file [open $::env(VIEW_LIB)]
set lib [read $file]
close $file

set index "index_1(\"[join $check_slews {, }]\");"
set template "  lu_table_template(check_slew) {\n    variable_1 : constrained_pin_transition;\n    $index\n  }\n"
if {![regsub {\n  lu_table_template\(} $lib "\n$template  lu_table_template(" lib]} {
  utl::error FLW 31 "no table template in $::env(VIEW_LIB)"
}

set lines {}
set pin   ""
set check ""
set key   ""
set replaced 0
set limited  0
foreach line [split $lib \n] {
  if {[regexp {^\s*(?:pin|bus)\("(.*)"\)} $line -> pin]} {
    set check ""
  } elseif {$pin in $data_pins && [regexp {^(\s*)direction : input;} $line -> indent]} {
    lappend lines $line "${indent}max_transition : $input_slew_limit;"
    incr limited
    continue
  } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
    set check [expr {$type eq "setup_rising" ? "max" : $type eq "hold_rising" ? "min" : ""}]
    if {$check eq "" && [regexp {^(setup|hold|recovery|removal)_} $type]} {
      utl::error FLW 32 "$pin: $type checks are not measured"
    }
  } elseif {$check ne "" && [regexp {^(\s*)(rise|fall)_constraint\(scalar\)} $line -> indent edge]} {
    set key [list $pin $check $edge]
    if {![dict exists $measured $key]} {
      utl::error FLW 33 "$pin: no $edge path for the $check check"
    }
    lappend lines "$indent${edge}_constraint(check_slew) \{" "$indent  $index"
    continue
  } elseif {$key ne "" && [regexp {^(\s*)values\(} $line -> indent]} {
    lappend lines "${indent}values(\"[join [dict get $measured $key] {, }]\");"
    set key ""
    incr replaced
    continue
  }
  lappend lines $line
}
if {$replaced != [dict size $measured]} {
  utl::error FLW 34 "[dict size $measured] checks measured, $replaced in $::env(VIEW_LIB)"
}
if {$limited != [llength $data_pins]} {
  utl::error FLW 35 "[llength $data_pins] data inputs, $limited slew limits in $::env(VIEW_LIB)"
}

set file [open $::env(VIEW_LIB) w]
puts -nonewline $file [join $lines \n]
close $file
puts "Input checks: $replaced derated tables over pin slews of [join $check_slews {, }] ps, $limited inputs limited to $input_slew_limit ps"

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
