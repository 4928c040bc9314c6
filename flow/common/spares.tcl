# ============================================================================
# spares.tcl
# Spare cell clusters placed and fixed
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

load_stage $::env(STITCH_ODB)
set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Cluster content
# ----------------------------------------------------------------------------

set prefix spare_
set cluster_cells {
  INVx1 INVx1 BUFx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1 NAND3x1 NOR3x1
  AOI21x1 OAI21x1 AOI22x1 XOR2x1 SDFHx1
}
set masters {}
foreach cell [concat TIELOx1 TIEHIx1 $cluster_cells] {
  set master [$db findMaster ${cell}_ASAP7_75t_L]
  if {$master eq "NULL"} {
    utl::error FLW 30 "no master for spare cell $cell"
  }
  lappend masters $master
}

# Two rows of about equal width, the ties and the flop in the first
set row_cells [list {} {}]
set row_width [list 0 0]
foreach master $masters {
  set row [expr {[lindex $row_width 0] <= [lindex $row_width 1] ? 0 : 1}]
  lset row_cells $row [concat [lindex $row_cells $row] $master]
  lset row_width $row [expr {[lindex $row_width $row] + [$master getWidth]}]
}

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

# Rows by their lower edge, and every fixed cell, macro and blockage by the
# rows it covers, so that a cluster is only ever put on free sites.
# Rows cut by macros leave several segments at one height.
set rows [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set site [$row getSite]
  dict lappend rows $y [list $x [expr {$x + [$row getSiteCount] * [$site getWidth]}] \
    [$site getWidth] [$site getHeight] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows]]
lassign [lindex [dict get $rows [lindex $row_ys 0]] 0] grid_x - site_width row_height

set taken [dict create]
set first_row [lindex $row_ys 0]
proc take {box} {
  global taken row_height first_row
  lassign $box x0 y0 x1 y1
  set y [expr {$first_row + $row_height * (($y0 - $first_row) / $row_height)}]
  for {} {$y < $y1} {incr y $row_height} {
    dict lappend taken $y [list $x0 $x1]
  }
}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    take [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  take [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc span_free {y x0 x1} {
  global rows taken
  if {![dict exists $rows $y]} {
    return 0
  }
  set inside 0
  foreach segment [dict get $rows $y] {
    if {$x0 >= [lindex $segment 0] && $x1 <= [lindex $segment 1]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} {
        return 0
      }
    }
  }
  return 1
}

# Nearest origin to (x, y) at which both rows of a cluster are free
proc free_origin {x y} {
  global row_ys row_height row_width grid_x site_width
  set width [tcl::mathfunc::max {*}$row_width]
  set index 0
  foreach row_y $row_ys {
    if {$row_y + $row_height > $y} {
      break
    }
    incr index
  }
  for {set ring 0} {$ring < 400} {incr ring} {
    for {set dy -$ring} {$dy <= $ring} {incr dy} {
      set row [expr {$index + $dy}]
      if {$row < 0 || $row + 1 >= [llength $row_ys]} {
        continue
      }
      set y0 [lindex $row_ys $row]
      set step [expr {abs($dy) == $ring ? 1 : 2 * $ring}]
      for {set dx -$ring} {$dx <= $ring} {incr dx [expr {max($step, 1)}]} {
        set x0 [expr {$grid_x + $site_width * (round(($x - $grid_x) / double($site_width)) + 4 * $dx)}]
        if {[span_free $y0 $x0 [expr {$x0 + $width}]] &&
            [span_free [expr {$y0 + $row_height}] $x0 [expr {$x0 + $width}]]} {
          return [list $x0 $y0]
        }
      }
    }
  }
  utl::error FLW 31 "no free sites for a spare cluster near ($x, $y)"
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

# Every input is tied low through the cluster's own tie cell, every output
# is left open. The gates are kept by dont_touch. The flop stays free of it,
# since the tree builder stops on a dont_touch register, and its clock is
# tied like its other inputs.
set clusters {}
proc place_cluster {x y} {
  global block clusters row_cells row_width row_height rows prefix
  lassign [free_origin $x $y] x0 y0
  set number [llength $clusters]
  set tie_low "NULL"
  set cells {}
  foreach row {0 1} {
    set row_y [expr {$y0 + $row * $row_height}]
    set cell_x $x0
    foreach master [lindex $row_cells $row] {
      set name [string map {_ASAP7_75t_L {}} [$master getName]]
      set inst [odb::dbInst_create $block $master ${prefix}${number}_[llength $cells]_$name]
      $inst setOrient [lindex [dict get $rows $row_y] 0 4]
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      take [list $cell_x $row_y [expr {$cell_x + [$master getWidth]}] [expr {$row_y + $row_height}]]
      set cell_x [expr {$cell_x + [$master getWidth]}]
      lappend cells $inst
      if {[string match TIELO* $name]} {
        set tie_low [odb::dbNet_create $block ${prefix}${number}_tie_low]
        [$inst findITerm L] connect $tie_low
      }
    }
  }
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_low
      }
    }
  }
  set width [tcl::mathfunc::max {*}$row_width]
  lappend clusters [list [expr {$x0 + $width / 2}] [expr {$y0 + $row_height}]]
}

# Standard cells of the function, with their centres, by names without
# escapes
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend logic [list [string map {\\ {}} [$inst getName]] \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set logic_count [llength $logic]

proc centroid {cells} {
  set x 0.0
  set y 0.0
  foreach cell $cells {
    set x [expr {$x + [lindex $cell 1]}]
    set y [expr {$y + [lindex $cell 2]}]
  }
  return [list [expr {round($x / [llength $cells])}] [expr {round($y / [llength $cells])}]]
}

# A grid of SPARE_PITCH (x and y, um) over the core: one cluster at the
# centroid of each box's cells, where the box holds SPARE_MIN_CELLS or more.
set core [$block getCoreArea]
lassign $::env(SPARE_PITCH) pitch_x pitch_y
set pitch_x [ord::microns_to_dbu $pitch_x]
set pitch_y [ord::microns_to_dbu $pitch_y]
set boxes [dict create]
foreach cell $logic {
  set key [list [expr {([lindex $cell 1] - [$core xMin]) / $pitch_x}] \
    [expr {([lindex $cell 2] - [$core yMin]) / $pitch_y}]]
  dict lappend boxes $key $cell
}
foreach key [lsort -dictionary [dict keys $boxes]] {
  set cells [dict get $boxes $key]
  if {[llength $cells] >= $::env(SPARE_MIN_CELLS)} {
    place_cluster {*}[centroid $cells]
  }
}
set grid_clusters [llength $clusters]

# Where change is most likely, SPARE_UNITS adds clusters at the centroid of
# each instance pattern's cells: pattern, then count.
foreach {pattern count} [env_list SPARE_UNITS] {
  set cells [lsearch -all -inline -glob -index 0 $logic $pattern]
  if {[llength $cells] == 0} {
    utl::error FLW 32 "spare unit pattern $pattern matches no cell"
  }
  for {set i 0} {$i < $count} {incr i} {
    place_cluster {*}[centroid $cells]
  }
  puts [format "Unit %s: %d cells, %d clusters" $pattern [llength $cells] $count]
}
set unit_clusters [expr {[llength $clusters] - $grid_clusters}]

# Clusters are added at the farthest cell until every cell of the function
# has one within SPARE_DISTANCE um.
set limit [ord::microns_to_dbu $::env(SPARE_DISTANCE)]
set nearest {}
foreach cell $logic {
  lappend nearest [expr {2**62}]
}
set measured 0
while 1 {
  set farthest -1
  set worst 0
  set index 0
  foreach cell $logic {
    set best [lindex $nearest $index]
    foreach cluster [lrange $clusters $measured end] {
      set distance [expr {hypot([lindex $cell 1] - [lindex $cluster 0], [lindex $cell 2] - [lindex $cluster 1])}]
      if {$distance < $best} {
        set best $distance
      }
    }
    lset nearest $index $best
    if {$best > $worst} {
      set worst $best
      set farthest $index
    }
    incr index
  }
  set measured [llength $clusters]
  if {$worst <= $limit} {
    break
  }
  place_cluster {*}[lrange [lindex $logic $farthest] 1 2]
}
set fill_clusters [expr {[llength $clusters] - $grid_clusters - $unit_clusters}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

connect_supplies
foreach inst [$block getInsts] {
  if {[string match ${prefix}* [$inst getName]] && ![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match ${prefix}* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
check_stage

set spare_count [expr {[llength $clusters] * [llength $masters]}]
puts [format "Spare clusters %d (grid %d, units %d, reach %d) of %d cells each" \
  [llength $clusters] $grid_clusters $unit_clusters $fill_clusters [llength $masters]]
puts [format "Spare cells %d, %.2f%% of %d cells of the function" \
  $spare_count [expr {100.0 * $spare_count / $logic_count}] $logic_count]
puts [format "Farthest cell of the function from a cluster %.1f um" [expr {$worst / double([$block getDbUnitsPerMicron])}]]

save_stage $::env(STAGE_DB)
