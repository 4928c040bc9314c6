# ============================================================================
# power_groups.tcl
# Per-instance power with flop data held still
# ============================================================================

# Run by scripts/power_groups.py, which sets the environment below.
set libs     $::env(POWER_GROUPS_LIBS)
set odb_file $::env(POWER_GROUPS_ODB)
set spef     $::env(POWER_GROUPS_SPEF)
set folder   $::env(POWER_GROUPS_FOLDER)
set out      $::env(POWER_GROUPS_OUT)
set split    $::env(POWER_GROUPS_SPLIT)

# ----------------------------------------------------------------------------
# Design, parasitics and activity
# ----------------------------------------------------------------------------

foreach lib $libs { read_liberty $lib }
read_db $odb_file

if {$spef ne ""} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $folder/ports.sdc

# The activity file fills an array in its own namespace
namespace eval ::so {}
source [file normalize $folder/../activity/activity.tcl]

set flop_pattern {^(DFF|SDF|ASYNC_DFF|DHL|DLL)}
set buffer_pattern {^(BUF|INV|CKINV|HB)}

proc plain {name} { string map {\\ {}} $name }

# ----------------------------------------------------------------------------
# Power as annotated
# ----------------------------------------------------------------------------

set scene [sta::cmd_scene]
set leaves [sta::network_leaf_instances]
set first [dict create]
puts "POWER GROUPS PASS 1"
foreach inst $leaves {
  dict set first $inst [sta::instance_power $inst $scene]
}

# ----------------------------------------------------------------------------
# Power with data pins still
# ----------------------------------------------------------------------------

# Every pin of a flop or macro but its clock gets a density of 0 and keeps its
# duty, so state-dependent clock-pin power is taken in the states of the run.
# Duties come from the activity file, because reading a pin's activity after
# a change makes the timer propagate activity again for every pin.
set second [dict create]
if {$split} {
  set held {}
  set still {}
  foreach inst $leaves {
    set cell [get_property $inst ref_name]
    if {[$inst liberty_cell] eq "NULL"} continue
    set macro [regexp {^(fakeram|fakeregfile)} $cell]
    if {![regexp $flop_pattern $cell] && !$macro} continue
    lappend held $inst
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
      set port [$pin liberty_port]
      if {$port eq "NULL" || [get_property $port is_clock]} continue
      set key [string map {\\ {} / .} [get_full_name $pin]]
      if {![info exists ::so::activity($key)]} {
        puts "POWER GROUPS FAIL: no activity for $key"
        exit 1
      }
      lappend still $pin [lindex $::so::activity($key) 1]
    }
  }
  foreach {pin duty} $still {
    sta::set_power_pin_activity $pin 0 $duty
  }
  puts "POWER GROUPS PASS 2"
  foreach inst $held {
    dict set second $inst [sta::instance_power $inst $scene]
  }
}

set table [open $out/cells.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\tclock_internal_w\tclock_switching_w"
foreach inst $leaves {
  set row [list [plain [get_full_name $inst]] [get_property $inst ref_name]]
  lappend row {*}[lrange [dict get $first $inst] 0 2]
  if {[dict exists $second $inst]} {
    lappend row {*}[lrange [dict get $second $inst] 0 1]
  } else {
    lappend row {} {}
  }
  puts $table [join $row \t]
}
close $table

# ----------------------------------------------------------------------------
# Clock paths from each sink back to its root
# ----------------------------------------------------------------------------

# Each clock pin is followed back through buffers and inverters. The walk
# stops at a clock gate, a port or any other driver, which ends the line.
proc driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return [list none {}] }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { return [list cell [$other getInst]] }
  }
  foreach bterm [$net getBTerms] { return [list port [$bterm getName]] }
  return [list none {}]
}

set block [ord::get_db_block]
set sinks [open $out/sinks.tsv w]
puts $sinks "instance\tpin\tpath"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  set pins {}
  if {[regexp $flop_pattern $cell] || [regexp {^ICG} $cell]} {
    set pins {CLK}
  } elseif {[$master isBlock]} {
    foreach port [get_lib_pins -quiet -of_objects [get_lib_cells -quiet */$cell]] {
      if {[get_property $port is_clock]} { lappend pins [get_property $port name] }
    }
  }
  foreach name $pins {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} continue
    set path {}
    while 1 {
      lassign [driver $iterm] kind object
      if {$kind eq "port"} { lappend path "port:$object"; break }
      if {$kind ne "cell"} { lappend path "none"; break }
      set upstream [$object getMaster]
      lappend path [plain [$object getName]]
      if {![regexp $buffer_pattern [$upstream getName]]} break
      set iterm [$object findITerm A]
      if {$iterm eq "NULL" || [llength $path] > 64} { lappend path "none"; break }
    }
    puts $sinks [join [list [plain [$inst getName]] $name [join $path " "]] \t]
  }
}
close $sinks
puts "POWER GROUPS DONE"
