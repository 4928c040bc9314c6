# ============================================================================
# leakage.tcl
# Leakage of each level at TT and SS
# ============================================================================

# Every standard cell counts with its state-independent leakage_power entry,
# which ASAP7's views give as the mean over the cell's states. report_power
# weighs the state entries by products of pin probabilities that take the
# output pin as independent, so it leaves part of each cell's states
# uncounted and reads about a third low on these views.
set corners {TT TC SS WC}
set units   {W 1.0 mW 1e-3 uW 1e-6 nW 1e-9 pW 1e-12 fW 1e-15}

proc fail {message} {
  puts "LEAKAGE: FAIL $message"
  puts "LEAKAGE REPORT FAIL"
  exit 1
}

# ----------------------------------------------------------------------------
# Summary of every level
# ----------------------------------------------------------------------------

if {[info exists ::env(LEAKAGE_SUMMARY)]} {
  set levels [dict create]
  foreach row $::env(LEAKAGE_SUMMARY) {
    if {![file exists $row]} {
      fail "$row: no result"
    }
    set file [open $row]
    set result [read $file]
    close $file
    if {[catch {
      foreach {corner orfs_corner} $corners {
        dict get $result $corner pvt
        expr {[dict get $result $corner cells] + [dict get $result $corner srams]}
      }
      dict size [dict get $result blocks]
      dict size [dict get $result sram_counts]
      dict set levels [dict get $result level] $result
    }]} {
      fail "$row: unparsed"
    }
  }

  puts "Leakage in mW, each cell at its state-independent Liberty value. Fill, decap and"
  puts "tap cells have no views and are left out. A hardened block counts with its own"
  puts "level's database, once per copy, since its Liberty views carry no leakage. The"
  puts "SRAMs have one typical view (0.7 V, 25 C) for both corners, so their figures are"
  puts "estimates."
  set columns "%-9s %-16s %9s %13s %12s %9s %14s"
  puts [format $columns level corner cells "SRAMs (est.)" blocks total "without SRAMs"]

  # Rows come in order, each after the levels of the blocks it places.
  set totals [dict create]
  dict for {level result} $levels {
    foreach {corner orfs_corner} $corners {
      set cells [dict get $result $corner cells]
      set srams [dict get $result $corner srams]
      set block_w 0.0
      dict for {name count} [dict get $result blocks] {
        if {![dict exists $totals $name]} {
          fail "$level places $name, which has no row before it"
        }
        set block_w [expr {$block_w + $count * [dict get $totals $name $corner]}]
      }
      set total [expr {$cells + $srams + $block_w}]
      dict set totals $level $corner $total
      puts [format $columns $level "$corner [dict get $result $corner pvt]" \
        [format %.4f [expr {$cells * 1e3}]] \
        [expr {$srams > 0 ? [format %.4f [expr {$srams * 1e3}]] : "-"}] \
        [expr {$block_w > 0 ? [format %.4f [expr {$block_w * 1e3}]] : "-"}] \
        [format %.4f [expr {$total * 1e3}]] [format %.4f [expr {($total - $srams) * 1e3}]]]
    }
    set notes {}
    dict for {name count} [dict merge [dict get $result blocks] [dict get $result sram_counts]] {
      lappend notes "$count $name"
    }
    if {[llength $notes] > 0} {
      puts "  $level places [join $notes {, }]"
    }
  }
  puts "LEAKAGE REPORT COMPLETE"
  exit 0
}

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# Returns the library's nominal voltage and temperature and a dictionary of
# cell leakage in W. A cell_leakage_power attribute is taken as it stands,
# otherwise the leakage_power groups without a when condition are summed.
proc read_leakage {path} {
  global units
  if {![file exists $path]} {
    fail "$path: missing"
  }
  set file [open $path rb]
  set text [read $file]
  close $file
  if {[string match *.gz $path]} {
    set text [zlib gunzip $text]
  }
  if {![regexp {leakage_power_unit\s*:\s*"?1?\s*([a-zA-Z]+)"?\s*;} $text -> unit] || ![dict exists $units $unit]} {
    fail "$path: no leakage_power_unit"
  }
  set scale [dict get $units $unit]
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage] || ![regexp {nom_temperature\s*:\s*(-?[0-9.]+)\s*;} $text -> temperature]} {
    fail "$path: no nom_voltage or nom_temperature"
  }

  set leakage [dict create]
  set depth 0
  set cell ""
  set in_group 0
  set number 0
  foreach line [split $text \n] {
    incr number
    if {$depth == 1 && [regexp {^\s*cell\s*\(\s*"?([^"\)\s]+)"?\s*\)\s*\{} $line -> name]} {
      set cell $name
      set found 0
      set uncond 0.0
      set cell_value ""
    } elseif {$cell ne "" && $depth == 2} {
      if {[regexp {^\s*cell_leakage_power\s*:\s*([-0-9.eE+]+)\s*;} $line -> value]} {
        set cell_value $value
      } elseif {[regexp {^\s*leakage_power\s*\(\s*\)\s*\{} $line]} {
        set in_group 1
        set group_value ""
        set group_when 0
      }
    } elseif {$in_group && $depth == 3} {
      if {[regexp {^\s*value\s*:\s*"?([-0-9.eE+]+)"?\s*;} $line -> value]} {
        set group_value $value
      } elseif {[regexp {^\s*when\s*:} $line]} {
        set group_when 1
      }
    }

    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth < 0} {
      fail "$path:$number: unbalanced braces"
    }
    if {$in_group && $depth == 2} {
      set in_group 0
      if {![string is double -strict $group_value]} {
        fail "$path:$number: leakage_power of $cell without a value"
      }
      if {!$group_when} {
        set uncond [expr {$uncond + $group_value}]
        set found 1
      }
    }
    if {$cell ne "" && $depth == 1} {
      if {$cell_value ne ""} {
        dict set leakage $cell [expr {$cell_value * $scale}]
      } elseif {$found} {
        dict set leakage $cell [expr {$uncond * $scale}]
      }
      set cell ""
    }
  }
  if {$depth != 0} {
    fail "$path: braces unbalanced at the end"
  }
  if {[dict size $leakage] == 0} {
    fail "$path: no cell with leakage"
  }
  return [list [format "%g V %g C" $voltage $temperature] $leakage]
}

# ----------------------------------------------------------------------------
# One level at both corners
# ----------------------------------------------------------------------------

source $::env(VARS_TCL)

set level $::env(LEAKAGE_LEVEL)
set odb   $::env(LEAKAGE_ODB)
set row   $::env(LEAKAGE_ROW)
file delete -force $row
if {![file exists $odb]} {
  fail "$odb: missing"
}

# Standard cells by master, fill, decap and tap cells aside
set db [odb::dbDatabase_create]
odb::read_db $db $odb
set block [[$db getChip] getBlock]
if {[$block getName] ne $level} {
  fail "$odb: holds [$block getName], not $level"
}
set cell_counts  [dict create]
set block_counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  if {[$master isBlock]} {
    dict incr block_counts [$master getName]
  } else {
    dict incr cell_counts [$master getName]
  }
}

# Macro views hold one cell each and serve both corners.
set macro_leakage [dict create]
foreach lib $::env(LEAKAGE_MACRO_LIBS) {
  lassign [read_leakage $lib] pvt leakage
  set macro_leakage [dict merge $macro_leakage $leakage]
}
set sram_counts [dict create]
set blocks      [dict create]
dict for {name count} $block_counts {
  if {[dict exists $macro_leakage $name]} {
    dict set sram_counts $name $count
  } else {
    dict set blocks $name $count
  }
}

set result [dict create level $level blocks $blocks sram_counts $sram_counts]
set nldm $::env(PLATFORM_DIR)/lib/NLDM
foreach {corner orfs_corner} $corners {
  set leakage [dict create]
  set conditions {}
  foreach lib [concat $::env(${orfs_corner}_NLDM_LIB_FILES) $nldm/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz] {
    lassign [read_leakage $lib] pvt lib_leakage
    lappend conditions $pvt
    set leakage [dict merge $leakage $lib_leakage]
  }
  set conditions [lsort -unique $conditions]
  if {[llength $conditions] != 1} {
    fail "$corner libraries disagree on voltage and temperature: [join $conditions {, }]"
  }

  set cells 0.0
  set missing {}
  dict for {name count} $cell_counts {
    if {[dict exists $leakage $name]} {
      set cells [expr {$cells + $count * [dict get $leakage $name]}]
    } else {
      lappend missing "$name ($count)"
    }
  }
  if {[llength $missing] > 0} {
    fail "$level: no $corner leakage for [llength $missing] masters, [join [lrange $missing 0 3] {, }][expr {[llength $missing] > 4 ? {, ...} : {}}]"
  }
  set srams 0.0
  dict for {name count} $sram_counts {
    set srams [expr {$srams + $count * [dict get $macro_leakage $name]}]
  }
  dict set result $corner [dict create pvt [lindex $conditions 0] cells $cells srams $srams]
  puts [format "%s %s (%s): cells %.4f mW, SRAMs %.4f mW" $level $corner [lindex $conditions 0] \
    [expr {$cells * 1e3}] [expr {$srams * 1e3}]]
}

file mkdir [file dirname $row]
set file [open $row w]
puts $file $result
close $file
