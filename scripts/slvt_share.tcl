# ============================================================================
# slvt_share.tcl
# Cells by threshold voltage in each level
# ============================================================================

set max_share 32.0
set flavours  {SL SLVT L LVT R RVT}

# ----------------------------------------------------------------------------
# Count each level
# ----------------------------------------------------------------------------

# Fill, decap (LEF class CORE SPACER) and tap cells are physical only and are
# not counted, as usual for a threshold voltage share. Macros and hardened
# blocks are counted apart, and a block adds its own level's cells once for
# every instance.
set counts [dict create]
foreach {level odb} $::env(SLVT_LEVELS) {
  if {![file exists $odb]} {
    puts "SLVT SHARE FAIL: $odb is missing"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $odb
  set block [[$db getChip] getBlock]

  set level_counts [dict create SLVT 0 LVT 0 RVT 0 other 0]
  set instances [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match spare_* [$inst getName]]} {
      continue
    }
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr instances $name
    } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> tag]} {
      dict incr level_counts [dict get $flavours $tag]
    } else {
      dict incr level_counts other
    }
  }
  dict set counts $level own $level_counts
  dict set counts $level blocks $instances
}

# ----------------------------------------------------------------------------
# Levels and the whole design
# ----------------------------------------------------------------------------

proc total {counts} {
  return [expr {[dict get $counts SLVT] + [dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts other]}]
}

set columns "%-10s %8s %8s %8s %8s %6s %8s  %s"
puts "Standard cells by threshold voltage, fill, decap, taps and spare cells aside."
puts [format $columns level cells SLVT LVT RVT other "SLVT %" verdict]

# The whole design is the top's own cells plus a block's for every copy.
set failed 0
set top ""
foreach {level odb} $::env(SLVT_LEVELS) {
  set own [dict get $counts $level own]
  set notes {}
  dict for {name instances} [dict get $counts $level blocks] {
    if {[dict exists $counts $name]} {
      set top   $level
      set whole $own
      dict for {key value} [dict get $counts $name own] {
        dict incr whole $key [expr {$instances * $value}]
      }
    }
    lappend notes "$instances $name"
  }
  lappend rows [list $level $own $notes]
}
if {$top ne ""} {
  lappend rows [list flat $whole {}]
}

foreach row $rows {
  lassign $row level own notes
  set cells [total $own]
  set share [expr {$cells > 0 ? 100.0 * [dict get $own SLVT] / $cells : 0.0}]
  set verdict [expr {$cells > 0 && $share <= $max_share ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  puts [format $columns $level $cells [dict get $own SLVT] [dict get $own LVT] [dict get $own RVT] \
    [dict get $own other] [format %.1f $share] $verdict]
  if {[llength $notes] > 0} {
    puts "           and [join $notes {, }]"
  }
}

if {$failed > 0} {
  puts [format "SLVT SHARE FAIL: over %.0f%% of the cells" $max_share]
  exit 1
}
puts [format "SLVT SHARE PASS: at most %.0f%% of the cells" $max_share]
