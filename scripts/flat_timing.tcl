# ============================================================================
# flat_timing.tcl
# Flat timing of the top with every tile
# ============================================================================

# ----------------------------------------------------------------------------
# Summary of every session
# ----------------------------------------------------------------------------

set columns "%-6s %-8s %9s %11s %9s %9s %9s %9s %9s %9s %9s %9s  %s"
set header [format $columns mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" \
  "in setup" "in hold" "out setup" "out hold" "blk setup" "blk hold" verdict]

if {[info exists ::env(FLAT_SUMMARY)]} {
  puts "Flat timing in ps. In and out are the paths through the block pins, blk those"
  puts "that stay inside one block."
  puts $header
  set failed    0
  set run_times {}
  foreach row $::env(FLAT_SUMMARY) {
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
    puts "FLAT TIMING FAIL: $failed of [llength $::env(FLAT_SUMMARY)] sessions"
    exit 1
  }
  puts "FLAT TIMING PASS"
  exit 0
}

# ----------------------------------------------------------------------------
# Session of one mode at one corner
# ----------------------------------------------------------------------------

source $::env(VARS_TCL)

set corner $::env(FLAT_CORNER)
set mode   $::env(FLAT_MODE)
set row    $::env(FLAT_ROW)
set report [file rootname $row].rpt
file delete -force $row $report
set errors {}

set tags [dict create slow {WC SS} fast {BC FF} typical {TC TT}]
lassign [dict get $tags $corner] orfs_corner lib_corner

# The RVT buffer is read for the SDC's port driver only.
set nldm $::env(PLATFORM_DIR)/lib/NLDM
foreach lib [concat $::env(${orfs_corner}_NLDM_LIB_FILES) \
               $nldm/asap7sc7p5t_INVBUF_RVT_${lib_corner}_nldm_220122.lib.gz \
               $::env(FLAT_MACRO_LIBS)] {
  read_liberty $lib
}

# Netlists
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

read_spef $::env(FLAT_SPEF)

# Block instances, each with its own SPEF
set blocks {}
if {$::env(FLAT_BLOCK) ne ""} {
  set blocks [get_cells -quiet -hierarchical -filter "ref_name == $::env(FLAT_BLOCK)"]
}
set linked 0
foreach block $blocks {
  if {[get_property $block is_hierarchical]} {
    read_spef -path [get_full_name $block] $::env(FLAT_BLOCK_SPEF)
    incr linked
  }
}
if {$linked != $::env(FLAT_BLOCK_COUNT)} {
  lappend errors "$linked of $::env(FLAT_BLOCK_COUNT) $::env(FLAT_BLOCK) instances linked to gates"
}

# CTS leaves dummy loads whose outputs drive nothing, so an unannotated
# driver counts only when its net has a load.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    incr unannotated
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && $net ne "NULL" &&
      [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr unannotated
  }
}
if {$unannotated > 0} {
  lappend errors "$unannotated loaded nets without parasitics"
}

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------

# The port budgets count from the register that the top, timed with its
# tiles as blocks, chose at this mode and corner (scripts/port_reference.tcl).
# Without it the tiles' flops would move the mean.
if {[info exists ::env(FLAT_REFERENCE)] && $::env(FLAT_REFERENCE) ne ""} {
  set file [open $::env(FLAT_REFERENCE)]
  set ::port_reference [string trim [read $file]]
  close $file
  if {[dict size $::port_reference] == 0} {
    lappend errors "no port reference in $::env(FLAT_REFERENCE)"
  }
}

set ::clock_tree_built 1
sta::redirect_string_begin
foreach sdc $::env(FLAT_SDC) {
  read_sdc $sdc
}
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
set sdc_warnings [regexp -all -line {^Warning} $sdc_log]
if {$sdc_warnings > 0} {
  lappend errors "$sdc_warnings warnings while reading the constraints"
}

# A clock gate whose test enable is held at 1 passes no rising edge in
# OpenSTA, because its conditional arcs then disable the plain one, and every
# flop behind it drops out of timing. The pin is set to 0 at the gate, which
# leaves the clock arc as it is and only skips the gate's own enable check.
# Each such override raises warning 1521, which is expected here.
suppress_msg 1521
set opened 0
foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
  set pin [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
  if {[sta::pin_sim_logic_value $pin] eq "1"} {
    set_case_analysis 0 $pin
    incr opened
  }
}

# Unconstrained endpoints
sta::redirect_string_begin
check_setup -unconstrained_endpoints
set setup_log [sta::redirect_string_end]
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} $setup_log -> unconstrained
if {$unconstrained > 0} {
  lappend errors "$unconstrained unconstrained endpoints"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

# Worst path of a selection
proc worst_path {delay args} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
  if {[llength $ends] == 0} {
    return {}
  }
  set end [lindex $ends 0]
  return [list [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

proc slack_text {path} {
  if {[llength $path] == 0} {
    return "-"
  }
  return [format "%.1f" [lindex $path 0]]
}

# Whole design
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns  [sta::worst_slack -min]
set hold_tns  [sta::total_negative_slack -min]

# Paths through the block pins. The clock pin is kept in the list, because
# is_clock crashes OpenSTA on a hierarchical pin, and it carries no data path.
set block_inputs  {}
set block_outputs {}
foreach block $blocks {
  foreach pin [get_pins -of_objects $block] {
    if {[get_property $pin direction] eq "input"} {
      lappend block_inputs $pin
    } else {
      lappend block_outputs $pin
    }
  }
}

set crossings {}
foreach {name pins} [list in $block_inputs out $block_outputs] {
  foreach delay {max min} {
    set path {}
    if {[llength $pins] > 0} {
      set path [worst_path $delay -through $pins]
    }
    dict set crossings $name $delay $path
  }
}

# Paths within one block. A block's output can return through the top to
# one of its own inputs (out_valid to out_ready), so an endpoint counts only
# where its worst path stays inside, and those that leave are left to the
# figures above.
proc worst_inside {delay cells prefix} {
  set ends [find_timing_paths -path_delay $delay -from $cells -to $cells -group_path_count 1000 \
    -endpoint_path_count 1 -sort_by_slack]
  foreach end $ends {
    set inside 1
    foreach point [get_property $end points] {
      if {[string first $prefix [get_full_name [get_property $point pin]]] != 0} {
        set inside 0
        break
      }
    }
    if {$inside} {
      return [list [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  return {}
}

set registers [all_registers -cells]
set inside [dict create max {} min {}]
set inside_block [dict create max {} min {}]
foreach block $blocks {
  set prefix [get_full_name $block]/
  set cells {}
  foreach cell $registers {
    if {[string first $prefix [get_full_name $cell]] == 0} {
      lappend cells $cell
    }
  }
  foreach delay {max min} {
    set path [worst_inside $delay $cells $prefix]
    set worst [dict get $inside $delay]
    if {[llength $path] > 0 && ([llength $worst] == 0 || [lindex $path 0] < [lindex $worst 0])} {
      dict set inside $delay $path
      dict set inside_block $delay $cells
    }
  }
}

# ----------------------------------------------------------------------------
# Figures and verdict
# ----------------------------------------------------------------------------

# Verdict and summary row
if {$setup_wns < 0} {
  lappend errors [format "setup WNS %.1f ps" $setup_wns]
}
if {$hold_wns < 0} {
  lappend errors [format "hold WNS %.1f ps" $hold_wns]
}
set verdict [expr {[llength $errors] == 0 ? "PASS" : "FAIL"}]

set line [format $columns $mode $corner \
  [format %.1f $setup_wns] [format %.1f $setup_tns] [format %.1f $hold_wns] [format %.1f $hold_tns] \
  [slack_text [dict get $crossings in max]] [slack_text [dict get $crossings in min]] \
  [slack_text [dict get $crossings out max]] [slack_text [dict get $crossings out min]] \
  [slack_text [dict get $inside max]] [slack_text [dict get $inside min]] $verdict]

# Session report
set lines {}
lappend lines "Flat timing of $::env(FLAT_TOP), mode $mode, corner $corner"
lappend lines "Netlists:     $::env(FLAT_NETLISTS)"
lappend lines "Parasitics:   $::env(FLAT_SPEF)"
if {$linked > 0} {
  lappend lines "              $::env(FLAT_BLOCK_SPEF) on $linked $::env(FLAT_BLOCK) instances"
}
lappend lines "Constraints:  $::env(FLAT_SDC)"
if {[info exists ::port_reference]} {
  dict for {clock pin} $::port_reference {
    lappend lines "Port reference of $clock: $pin"
  }
}
lappend lines "Clock gates held open by their test enable: $opened"
lappend lines "Unconstrained endpoints: $unconstrained"
lappend lines ""
lappend lines $header
lappend lines $line
lappend lines ""
foreach {label name delay} {
  "Worst setup into a block"       in  max
  "Worst hold into a block"        in  min
  "Worst setup out of a block"     out max
  "Worst hold out of a block"      out min
} {
  set path [dict get $crossings $name $delay]
  if {[llength $path] > 0} {
    lappend lines [format "%-30s %8.1f  %s -> %s" $label {*}$path]
  }
}
foreach {label delay} {"Worst setup within a block" max "Worst hold within a block" min} {
  set path [dict get $inside $delay]
  if {[llength $path] > 0} {
    lappend lines [format "%-30s %8.1f  %s -> %s" $label {*}$path]
  }
}
foreach error $errors {
  lappend lines "FAIL  $error"
}
lappend lines "FLAT TIMING $mode $corner $verdict"
set text [join $lines \n]
puts $text

# ----------------------------------------------------------------------------
# Path reports
# ----------------------------------------------------------------------------

set paths  $::env(FLAT_PATHS)
set fields {slew cap fanout}
set file [open $report w]
puts $file "$text\n"
close $file

report_checks -path_delay max -group_path_count $paths -endpoint_path_count 1 \
  -fields $fields -digits 1 >> $report
report_checks -path_delay min -group_path_count $paths -endpoint_path_count 1 \
  -fields $fields -digits 1 >> $report
if {[llength $block_inputs] > 0} {
  report_checks -path_delay min_max -through $block_inputs -fields $fields -digits 1 >> $report
  report_checks -path_delay min_max -through $block_outputs -fields $fields -digits 1 >> $report
}
if {[llength [dict get $inside_block min]] > 0} {
  set cells [dict get $inside_block min]
  report_checks -path_delay min -from $cells -to $cells -group_path_count $paths \
    -endpoint_path_count 1 -fields $fields -digits 1 >> $report
}

# Summary row, written last
set file [open $row w]
puts $file $line
foreach error $errors {
  puts $file "  FAIL  $error"
}
close $file
