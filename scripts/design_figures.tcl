# ============================================================================
# design_figures.tcl
# Utilization, clock tree and pin slews of a level
# ============================================================================

set columns "%-9s %-8s %-9s %6s %9s %9s %7s %9s  %s"
set header [format $columns level corner clock "util" "ins. min" "ins. max" "skew" "pin slew" verdict]

# ----------------------------------------------------------------------------
# Summary of every session
# ----------------------------------------------------------------------------

if {[info exists ::env(FIGURE_SUMMARY)]} {
  puts "Utilization in % of the core, times in ps. Insertion and skew are those of"
  puts "report_clock_latency, and pin slew is the largest at a clock pin."
  puts $header
  set failed    0
  set run_times {}
  foreach row $::env(FIGURE_SUMMARY) {
    if {![file exists $row]} {
      puts "[file rootname [file tail $row]]: no result"
      incr failed
      continue
    }
    set file [open $row]
    set text [string trimright [read $file]]
    close $file
    puts $text
    if {[string match "*FAIL*" $text]} {
      incr failed
    }
    set times [file rootname $row].time
    if {[file exists $times]} {
      set file [open $times]
      lappend run_times "[file rootname [file tail $row]] [string trim [read $file]] s"
      close $file
    }
  }
  puts "Run times: [join $run_times {, }]"
  if {$failed > 0} {
    puts "DESIGN FIGURES FAIL: $failed of [llength $::env(FIGURE_SUMMARY)] sessions"
    exit 1
  }
  puts "DESIGN FIGURES PASS"
  exit 0
}

# ----------------------------------------------------------------------------
# One level at one corner
# ----------------------------------------------------------------------------

source $::env(VARS_TCL)

set level  $::env(FIGURE_LEVEL)
set corner $::env(FIGURE_CORNER)
set row    $::env(FIGURE_ROW)
set report [file rootname $row].rpt
file delete -force $row $report
set errors {}

set max_utilization $::env(FIGURE_MAX_UTILIZATION)
set max_slew        60.0
set slew_corner     typical

set tags [dict create slow {WC SS} fast {BC FF} typical {TC TT}]
lassign [dict get $tags $corner] orfs_corner lib_corner

# The RVT buffer is read for the SDC's port driver only.
set nldm $::env(PLATFORM_DIR)/lib/NLDM
foreach lib [concat $::env(${orfs_corner}_NLDM_LIB_FILES) \
               $nldm/asap7sc7p5t_INVBUF_RVT_${lib_corner}_nldm_220122.lib.gz \
               $::env(FIGURE_MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(FIGURE_ODB)

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Fill and decap cells (LEF class CORE SPACER) are left out, as in
# report_design_area. Macros and taps count.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_area  [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area  0.0
set macro_area 0.0
set spare_area 0.0
set spare_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_count
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set free_utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
if {$utilization > $max_utilization} {
  lappend errors [format "utilization %.1f%% over %.1f%%" $utilization $max_utilization]
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
foreach sdc $::env(FIGURE_SDC) {
  read_sdc $sdc
}
read_spef $::env(FIGURE_SPEF)

# Reports
set file [open $report w]
puts $file "$level at $corner: $::env(FIGURE_ODB), $::env(FIGURE_SPEF)"
puts $file [format "Core %.1f um2, cells %.1f um2, macros %.1f um2" $core_area $cell_area $macro_area]
puts $file [format "Utilization %.1f%% of the core, cells %.1f%% of the area outside macros" \
  $utilization $free_utilization]
puts $file [format "Spare cells %d, %.1f um2; without them utilization %.1f%%, cells %.1f%% outside macros" \
  $spare_count $spare_area [expr {100.0 * ($cell_area - $spare_area + $macro_area) / $core_area}] \
  [expr {100.0 * ($cell_area - $spare_area) / ($core_area - $macro_area)}]]
close $file
report_clock_latency -digits 1 >> $report
report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report

# Register, macro and clock gate clock pins.
set clock_pins [lsort -unique [concat [all_registers -clock_pins] \
  [get_pins -quiet -hierarchical */CLK -filter "direction == input"]]]

# Latency and clock-pin slew of each clock
set lines {}
foreach clock [all_clocks] {
  set name [get_name $clock]

  utl::teeStringBegin
  report_clock_latency -clocks $clock -digits 1
  set latency [utl::teeStringEnd]
  if {![regexp {rise -> rise\n.*?\n\s*(\S+)\s+(\S+) latency\n\s+(\S+) skew} $latency -> early late skew]} {
    lappend errors "$name: no clock latency at a register"
    set early -
    set late  -
    set skew  -
  }

  set worst_slew 0.0
  set worst_pin  ""
  foreach pin $clock_pins {
    if {[lsearch -exact [get_property $pin clocks] $clock] < 0} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin  [get_full_name $pin]
    }
  }
  if {$worst_pin eq ""} {
    lappend errors "$name: reaches no clock pin"
  }
  if {$corner eq $slew_corner && $worst_slew > $max_slew} {
    lappend errors [format "$name: clock-pin slew %.1f ps at %s, over %.0f ps" $worst_slew $worst_pin $max_slew]
  }

  lappend lines [list $name $early $late $skew $worst_slew $worst_pin]
}

# ----------------------------------------------------------------------------
# Slew at the blocks' data pins
# ----------------------------------------------------------------------------

# The tile's views limit each data input to 70 ps, and the top's repair
# meets that on the flow's parasitics. At SS no data pin of a tile may see
# more than 72 ps.
set max_block_slew    72.0
set block_slew_corner slow
set block_pins 0
set block_slew 0.0
set block_pin  ""
foreach cell [get_cells -quiet -hierarchical -filter "ref_name == oit_tile"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[llength [get_property $pin clocks]] > 0} {
      continue
    }
    incr block_pins
    set slew [get_property $pin slew_max]
    if {$slew > $block_slew} {
      set block_slew $slew
      set block_pin  [get_full_name $pin]
    }
  }
}
if {$level eq "oit_top"} {
  if {$block_pins == 0} {
    lappend errors "no data pin of a tile found"
  } elseif {$corner eq $block_slew_corner && $block_slew > $max_block_slew} {
    lappend errors [format "tile data-pin slew %.1f ps at %s, over %.0f ps" $block_slew $block_pin $max_block_slew]
  }
}

# ----------------------------------------------------------------------------
# Figures and verdict
# ----------------------------------------------------------------------------

# Verdict and summary rows
set verdict [expr {[llength $errors] == 0 ? "PASS" : "FAIL"}]
set rows {}
foreach line $lines {
  lassign $line name early late skew slew pin
  lappend rows [format $columns $level $corner $name [format %.1f $utilization] \
    $early $late $skew [format %.1f $slew] $verdict]
}

puts $header
puts [join $rows \n]
foreach line $lines {
  lassign $line name early late skew slew pin
  puts [format "Largest clock-pin slew of %s: %.1f ps at %s" $name $slew $pin]
}
if {$block_pins > 0} {
  puts [format "Largest data-pin slew of the tiles: %.1f ps at %s, %d pins" $block_slew $block_pin $block_pins]
}
puts [format "Cells %.1f%% of the area outside macros" $free_utilization]
puts [format "Spare cells %d, %.1f um2; without them cells %.1f%% of the area outside macros" \
  $spare_count $spare_area [expr {100.0 * ($cell_area - $spare_area) / ($core_area - $macro_area)}]]
foreach error $errors {
  puts "FAIL  $error"
}
puts "DESIGN FIGURES $level $corner $verdict"

set file [open $row w]
puts $file [join $rows \n]
if {$block_pins > 0} {
  puts $file [format "%-9s %-8s tile data-pin slew %.1f ps at %s" $level $corner $block_slew $block_pin]
}
foreach error $errors {
  puts $file "  FAIL  $error"
}
close $file
