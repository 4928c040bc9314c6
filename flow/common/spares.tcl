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

set prefix      spare_
set spare_types {INVx1 BUFx2 NAND2x1 NOR2x1 NAND3x1 NOR3x1 AOI21x1 OAI21x1 AOI22x1 XOR2x1}
set fixed_cells {TIELOx1 TIEHIx1 SDFHx1}
foreach cell [concat $spare_types $fixed_cells] {
  if {[$db findMaster ${cell}_ASAP7_75t_L] eq "NULL"} {
    utl::error FLW 30 "no master for spare cell $cell"
  }
}

# Spare gates that rebuild one cell of each function. An inversion at a
# cell's output is left out, because a change mapped onto the spare types
# pushes it into the next gate (release 1.1's 27 gates held 4 INV).
set rebuild {
  INV     {INVx1 1}           CKINVDC {INVx1 1}
  BUF     {BUFx2 1}           HB1     {BUFx2 1}           HB2     {BUFx2 1}
  HB3     {BUFx2 1}           HB4     {BUFx2 1}
  NAND2   {NAND2x1 1}         AND2    {NAND2x1 1}
  NOR2    {NOR2x1 1}          OR2     {NOR2x1 1}
  NAND3   {NAND3x1 1}         AND3    {NAND3x1 1}
  NOR3    {NOR3x1 1}          OR3     {NOR3x1 1}
  NAND4   {NAND2x1 2 NOR2x1 1}            AND4    {NAND2x1 2 NOR2x1 1}
  NOR4    {NOR2x1 2 NAND2x1 1}            OR4     {NOR2x1 2 NAND2x1 1}
  AND5    {NAND3x1 1 NAND2x1 1 NOR2x1 1}  OR5     {NOR3x1 1 NOR2x1 1 NAND2x1 1}
  AOI21   {AOI21x1 1}         AO21    {AOI21x1 1}
  OAI21   {OAI21x1 1}         OA21    {OAI21x1 1}
  AOI211  {AOI21x1 1 NOR2x1 1}            AO211   {AOI21x1 1 NOR2x1 1}
  OAI211  {OAI21x1 1 NOR2x1 1}            OA211   {OAI21x1 1 NOR2x1 1}
  AOI22   {AOI22x1 1}         AO22    {AOI22x1 1}
  OAI22   {NOR2x1 3}          OA22    {NOR2x1 3}
  AOI31   {NAND3x1 1 NAND2x1 1}           AO31    {NAND3x1 1 NAND2x1 1}
  OAI31   {NOR3x1 1 NOR2x1 1}             OA31    {NOR3x1 1 NOR2x1 1}
  AOI32   {NAND3x1 1 NAND2x1 2}           AO32    {NAND3x1 1 NAND2x1 2}
  AOI33   {NAND3x1 2 NAND2x1 1}           AO33    {NAND3x1 2 NAND2x1 1}
  OAI33   {NOR3x1 2 NOR2x1 1}             OA33    {NOR3x1 2 NOR2x1 1}
  AOI221  {AOI22x1 1 NAND2x1 1}           AO221   {AOI22x1 1 NAND2x1 1}
  OAI221  {NOR2x1 2 NOR3x1 1}             OA221   {NOR2x1 2 NOR3x1 1}
  AOI222  {NAND2x1 3 NAND3x1 1}           AO222   {NAND2x1 3 NAND3x1 1}
  OAI222  {NOR2x1 3 NOR3x1 1}             OA222   {NOR2x1 3 NOR3x1 1}
  MAJ     {NAND2x1 3 NAND3x1 1}           MAJI    {NAND2x1 3 NAND3x1 1}
  XOR2    {XOR2x1 1}          XNOR2   {XOR2x1 1}
  HA      {XOR2x1 1 NAND2x1 1}            FA      {XOR2x1 2 NAND2x1 3}
}

# Function of a master: its name without drive strength and threshold
proc function_of {master} {
  regsub {_ASAP7_75t_\w+$} $master {} name
  regsub {x[0-9p]+f?$} $name {} name
  return $name
}

# Mix of one cluster: SPARE_FLOOR of every type, the rest of its gates
# shared by the spare gates that rebuild the cells given, largest remainder
# first
set unmapped [dict create]
proc cluster_mix {cells gates} {
  global spare_types rebuild unmapped
  set demand [dict create]
  foreach type $spare_types {
    dict set demand $type 0.0
  }
  foreach cell $cells {
    set function [lindex $cell 3]
    if {$function eq ""} {
      continue
    }
    if {![dict exists $rebuild $function]} {
      dict incr unmapped $function
      continue
    }
    foreach {type count} [dict get $rebuild $function] {
      dict set demand $type [expr {[dict get $demand $type] + $count}]
    }
  }
  set floor $::env(SPARE_FLOOR)
  set free  [expr {$gates - $floor * [llength $spare_types]}]
  if {$free < 0} {
    utl::error FLW 33 "$gates spare gates cannot hold $floor of each of [llength $spare_types] types"
  }
  set total [tcl::mathop::+ {*}[dict values $demand]]
  set mix   [dict create]
  set rests {}
  foreach type $spare_types {
    set share [expr {$total > 0 ? $free * [dict get $demand $type] / $total : 0.0}]
    dict set mix $type [expr {$floor + int($share)}]
    lappend rests [list $type [expr {$share - int($share)}]]
  }
  set left [expr {$gates - [tcl::mathop::+ {*}[dict values $mix]]}]
  foreach rest [lsort -real -decreasing -index 1 $rests] {
    if {$left <= 0} {
      break
    }
    dict incr mix [lindex $rest 0]
    incr left -1
  }
  return $mix
}

# Two rows of about equal width
proc cluster_rows {mix} {
  global db fixed_cells
  set names $fixed_cells
  dict for {type count} $mix {
    lappend names {*}[lrepeat $count $type]
  }
  set row_cells [list {} {}]
  set row_width [list 0 0]
  foreach name $names {
    set master [$db findMaster ${name}_ASAP7_75t_L]
    set row [expr {[lindex $row_width 0] <= [lindex $row_width 1] ? 0 : 1}]
    lset row_cells $row [concat [lindex $row_cells $row] $master]
    lset row_width $row [expr {[lindex $row_width $row] + [$master getWidth]}]
  }
  return [list $row_cells $row_width]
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

# Nearest origin to (x, y) at which both rows of a cluster of the given
# width are free
proc free_origin {x y width} {
  global row_ys row_height grid_x site_width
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
set clusters    {}
set spare_count 0
proc place_cluster {x y mix} {
  global block clusters row_height rows prefix spare_count
  lassign [cluster_rows $mix] row_cells row_width
  set width [tcl::mathfunc::max {*}$row_width]
  lassign [free_origin $x $y $width] x0 y0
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
  incr spare_count [llength $cells]
  lappend clusters [list [expr {$x0 + $width / 2}] [expr {$y0 + $row_height}]]
  set counts {}
  dict for {type count} $mix {
    lappend counts "$count [string map {x1 {} x2 {}} $type]"
  }
  puts [format "Cluster %d at (%.1f, %.1f): %s" $number [ord::dbu_to_microns [lindex $clusters end 0]] \
    [ord::dbu_to_microns [lindex $clusters end 1]] [join $counts {, }]]
}

# Standard cells of the function, with their centres and functions, by
# names without escapes. Registers, ties and clock gates take no share of a
# cluster's gates.
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set function [function_of [$master getName]]
  if {[$master isSequential] || [regexp {^(TIE|ICG|DFF|SDF|DHL|DLL)} $function]} {
    set function ""
  }
  set box [$inst getBBox]
  lappend logic [list [string map {\\ {}} [$inst getName]] \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $function]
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

# Cells of the function within SPARE_DISTANCE of (x, y)
set limit [ord::microns_to_dbu $::env(SPARE_DISTANCE)]
proc cells_within {x y} {
  global logic limit
  set cells {}
  foreach cell $logic {
    if {hypot([lindex $cell 1] - $x, [lindex $cell 2] - $y) <= $limit} {
      lappend cells $cell
    }
  }
  return $cells
}

# A grid of SPARE_PITCH (x and y, um) over the core: one cluster at the
# centroid of each box's cells, where the box holds SPARE_MIN_CELLS or more.
# Each cluster of the grid and of the reach below holds SPARE_GATES gates,
# mixed as the cells within its reach.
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
    lassign [centroid $cells] x y
    place_cluster $x $y [cluster_mix [cells_within $x $y] $::env(SPARE_GATES)]
  }
}
set grid_clusters [llength $clusters]

# Where change is most likely, SPARE_UNITS adds clusters at the centroid of
# each instance pattern's cells: pattern, clusters, gates a cluster. These
# are mixed as the unit's own cells.
foreach {pattern count gates} [env_list SPARE_UNITS] {
  set cells [lsearch -all -inline -glob -index 0 $logic $pattern]
  if {[llength $cells] == 0} {
    utl::error FLW 32 "spare unit pattern $pattern matches no cell"
  }
  set mix [cluster_mix $cells $gates]
  for {set i 0} {$i < $count} {incr i} {
    place_cluster {*}[centroid $cells] $mix
  }
  puts [format "Unit %s: %d cells, %d clusters of %d gates" $pattern [llength $cells] $count $gates]
}
set unit_clusters [expr {[llength $clusters] - $grid_clusters}]

# Clusters are added at the farthest cell until every cell of the function
# has one within SPARE_DISTANCE um.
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
  lassign [lindex $logic $farthest] - x y
  place_cluster $x $y [cluster_mix [cells_within $x $y] $::env(SPARE_GATES)]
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

if {[dict size $unmapped] > 0} {
  puts "Functions without spare gates, left out of the mix: [join [lsort [dict keys $unmapped]] {, }]"
}
puts [format "Spare clusters %d (grid %d, units %d, reach %d)" \
  [llength $clusters] $grid_clusters $unit_clusters $fill_clusters]
puts [format "Spare cells %d, %.2f%% of %d cells of the function" \
  $spare_count [expr {100.0 * $spare_count / $logic_count}] $logic_count]
puts [format "Farthest cell of the function from a cluster %.1f um" [expr {$worst / double([$block getDbUnitsPerMicron])}]]

# ----------------------------------------------------------------------------
# Demand of a known change
# ----------------------------------------------------------------------------

# SPARE_DEMAND gives a distance in um and a change list of eco/derive.py.
# Spare gates whose centre lies that close to a register that the list
# changes must hold every gate of the list, and one XOR2 for each changed
# register, or the stage stops.
set demand_spec [env_list SPARE_DEMAND]
if {[llength $demand_spec] > 0} {
  lassign $demand_spec distance list_file
  set needed    [dict create]
  set registers {}
  set file [open $list_file]
  foreach line [split [read $file] \n] {
    switch -- [lindex $line 0] {
      gate  {
        dict incr needed [string map {_ASAP7_75t_L {}} [lindex $line 2]]
      }
      point {
        dict incr needed XOR2x1
        lappend registers [file dirname [lindex $line 1]]
      }
    }
  }
  close $file

  set anchors {}
  foreach register $registers {
    set cell [lsearch -inline -exact -index 0 $logic $register]
    if {$cell eq ""} {
      utl::error FLW 34 "$list_file changes $register, which is not placed"
    }
    lappend anchors $cell
  }
  if {[llength $anchors] == 0} {
    utl::error FLW 35 "$list_file changes no register"
  }

  set reach [ord::microns_to_dbu $distance]
  set found [dict create]
  foreach inst [$block getInsts] {
    if {![string match ${prefix}* [$inst getName]] || [[$inst getMaster] isSequential]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach cell $anchors {
      if {hypot([lindex $cell 1] - $x, [lindex $cell 2] - $y) <= $reach} {
        dict incr found [string map {_ASAP7_75t_L {}} [[$inst getMaster] getName]]
        break
      }
    }
  }

  set short 0
  puts "Spare gates within $distance um of the registers that [file tail $list_file] changes:"
  foreach type [lsort [dict keys $needed]] {
    set have [expr {[dict exists $found $type] ? [dict get $found $type] : 0}]
    puts [format "  %-8s %3d needed %3d found" $type [dict get $needed $type] $have]
    if {$have < [dict get $needed $type]} {
      incr short
    }
  }
  if {$short > 0} {
    utl::error FLW 36 "$short spare types short of $list_file within $distance um of its registers"
  }
  puts "Spare demand met: [tcl::mathop::+ {*}[dict values $needed]] gates of [file tail $list_file] within $distance um of its registers"
}

save_stage $::env(STAGE_DB)
