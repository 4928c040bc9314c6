# ============================================================================
# apply.tcl
# Functional patch on spare cells, metal only
# ============================================================================

source [file join [file dirname [info script]] .. flow common corners.tcl]

load_corners $::env(BASE_ODB)
set block   [ord::get_db_block]
set reports $::env(REPORT_DIR)
set stage   eco
file mkdir $reports

foreach corner {slow fast} {
  read_spef -corner $corner $::env(BASE_SPEF)
}
report_corners eco_before

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1]) / 1000.0}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

# Gates of the patch, then one XOR at each changed register: its D pin
# takes the base function XOR the difference.
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [plain [$inst getName]] $inst
}

set gates  {}
set points {}
set file [open $::env(PATCH_LIST)]
foreach line [split [read $file] \n] {
  switch [lindex $line 0] {
    gate {
      set pins {}
      foreach pin [lrange $line 3 end] {
        lappend pins [split $pin =]
      }
      lappend gates [list [lindex $line 1] [lindex $line 2] $pins]
    }
    point {
      lappend points [lrange $line 1 2]
    }
    default {
      if {[string trim $line] ne "" && ![string match "#*" [string trim $line]]} {
        utl::error FLW 55 "unparsed line in the change list: $line"
      }
    }
  }
}
close $file
if {[llength $points] == 0} {
  utl::error FLW 50 "the patch changes no register"
}

set registers [dict create]
foreach point $points {
  lassign $point name difference
  if {![regexp {^(.*)/D$} $name -> register] || ![dict exists $instances $register]} {
    utl::error FLW 51 "no register for $name"
  }
  set flop [dict get $instances $register]
  dict set registers $register $flop
  lappend gates [list xor/$register XOR2x1_ASAP7_75t_L \
    [list [list A base/$register] [list B $difference] [list Y new/$register]]]
}

# ----------------------------------------------------------------------------
# Spare assignment
# ----------------------------------------------------------------------------

# Free spares by type: a spare gate is free while its output is open.
set free [dict create]
set ties {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[string match TIELO* $master]} {
    lappend ties $inst
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set used 1
    }
  }
  if {!$used && ![[$inst getMaster] isSequential]} {
    dict lappend free $master $inst
  }
}

# Each gate goes to the nearest free spare of its type, taken from the
# registers back to the inputs, so that a gate sits by the one it feeds.
set consumers [dict create]
foreach gate $gates {
  foreach pin [lindex $gate 2] {
    lassign $pin name net
    if {$name ne "Y"} {
      dict lappend consumers $net [lindex $gate 0]
    }
  }
}
set by_name [dict create]
foreach gate $gates {
  dict set by_name [lindex $gate 0] $gate
}

set placed [dict create]
set reach  [dict create]
set order {}
foreach register [dict keys $registers] {
  lappend order xor/$register
}
while {[llength $order] > 0} {
  set name  [lindex $order 0]
  set order [lrange $order 1 end]
  if {[dict exists $placed $name]} {
    continue
  }
  lassign [dict get $by_name $name] - master pins
  set output [lindex [lsearch -inline -index 0 $pins Y] 1]
  if {[string match xor/* $name]} {
    set anchor [centre [dict get $registers [string range $name 4 end]]]
  } else {
    set anchor {}
    foreach consumer [dict get $consumers $output] {
      if {[dict exists $placed $consumer]} {
        set anchor [centre [dict get $placed $consumer]]
        break
      }
    }
    if {$anchor eq {}} {
      lappend order $name
      continue
    }
  }
  if {![dict exists $free $master] || [llength [dict get $free $master]] == 0} {
    utl::error FLW 52 "no free spare $master for $name"
  }
  set best ""
  foreach spare [dict get $free $master] {
    set length [distance [centre $spare] $anchor]
    if {$best eq "" || $length < $best_length} {
      set best $spare
      set best_length $length
    }
  }
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
  dict set placed $name $best
  dict set reach $name $best_length
  foreach pin $pins {
    set net [lindex $pin 1]
    foreach gate $gates {
      if {[lindex [lsearch -inline -index 0 [lindex $gate 2] Y] 1] eq $net && [lindex $pin 0] ne "Y"} {
        lappend order [lindex $gate 0]
      }
    }
  }
}
if {[dict size $placed] != [llength $gates]} {
  utl::error FLW 53 "[expr {[llength $gates] - [dict size $placed]}] gates of the patch reach no register"
}

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------

# A register or port output is taken from the copy nearest to the spare
# among the nets that its buffers drive.
proc copies {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets {*}[copies [$output getNet]]
      }
    }
  }
  return $nets
}

proc nearest_copy {net anchor} {
  set best ""
  foreach copy [copies $net] {
    foreach iterm [$copy getITerms] {
      set length [distance [centre [$iterm getInst]] $anchor]
      if {$best eq "" || $length < $best_length} {
        set best $copy
        set best_length $length
      }
    }
  }
  return $best
}

set created [dict create]
proc patch_net {name anchor} {
  global block instances registers created ties
  if {$name eq "0"} {
    set best ""
    foreach tie $ties {
      set length [distance [centre $tie] $anchor]
      if {$best eq "" || $length < $best_length} {
        set best $tie
        set best_length $length
      }
    }
    return [[$best findITerm L] getNet]
  }
  if {[regexp {^base/(.*)$} $name -> register]} {
    return [[[dict get $registers $register] findITerm D] getNet]
  }
  if {[regexp {^(.*)/(\w+)$} $name -> inst_name pin] && [dict exists $instances $inst_name]} {
    set net [[[dict get $instances $inst_name] findITerm $pin] getNet]
    return [nearest_copy $net $anchor]
  }
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"} {
    return [nearest_copy [$bterm getNet] $anchor]
  }
  if {![dict exists $created $name]} {
    dict set created $name [odb::dbNet_create $block eco_net_[dict size $created]]
  }
  return [dict get $created $name]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set resistance [expr {[env_list GROUTE_RESISTANCE_AWARE] eq "1" ? "-resistance_aware" : ""}]
global_route {*}$resistance -start_incremental

set touched [dict create]
set lines {}
foreach gate $gates {
  lassign $gate name master pins
  set spare [dict get $placed $name]
  set here  [centre $spare]
  $spare setDoNotTouch 0
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL"} {
      $net setDoNotTouch 0
      dict set touched $net 1
      $iterm disconnect
    }
  }
  set farthest 0.0
  foreach pin $pins {
    lassign $pin pin_name net_name
    if {[regexp {^new/(.*)$} $net_name -> register]} {
      set flop [dict get $registers $register]
      set net [odb::dbNet_create $block eco_d_[dict size $touched]]
      [$flop findITerm D] disconnect
      [$flop findITerm D] connect $net
    } else {
      set net [patch_net $net_name $here]
    }
    [$spare findITerm $pin_name] connect $net
    dict set touched $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $spare} {
        set farthest [expr {max($farthest, [distance [centre [$iterm getInst]] $here])}]
      }
    }
  }
  $spare setDoNotTouch 1
  lappend lines [format "%-44s %-20s %-22s %6.1f %6.1f" $name [string map {_ASAP7_75t_L {}} $master] \
    [$spare getName] [dict get $reach $name] $farthest]
}

foreach tie $ties {
  [[$tie findITerm L] getNet] setDoNotTouch 1
}

set file [open $reports/eco_spares.rpt w]
puts $file [format "%-44s %-20s %-22s %6s %6s" "Patch gate" Type Spare "Feeds" "Nets"]
puts $file [format "%-44s %-20s %-22s %6s %6s" "" "" "" "(um)" "(um)"]
puts $file [join $lines \n]
close $file
puts "Spares used: [llength $gates]"
puts [join $lines \n]

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

foreach net [dict keys $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Nets routed again: [dict size $touched]"
global_route {*}$resistance -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# A pin beside a rewired spare can lose its access point (DRT-1231), and its
# net is then routed again too.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -output_drc $reports/eco_drc.rpt \
      -droute_end_iter $::env(DROUTE_END_ITERATION) \
      -verbose 1
  } message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set blocked [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {$attempt >= 3 || [llength $blocked] == 0} {
    error $message
  }
  global_route {*}$resistance -start_incremental
  foreach {line pin} $blocked {
    set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
    puts "Routed again for the access of $pin: [$net getName]"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route {*}$resistance -end_incremental
}

set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
puts "Antenna violations: $antennas"
if {![design_is_routed]} {
  utl::error FLW 54 "unrouted nets after the ECO route"
}
connect_supplies
check_stage 1

save_stage $::env(STAGE_DB)
write_def [file rootname $::env(STAGE_DB)].def

# ----------------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------------

set spef [file rootname $::env(STAGE_DB)].spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_corners $stage
set file [open $reports/eco_paths.rpt w]
close $file
foreach pin [all_registers -data_pins] {
  set name [plain [get_full_name $pin]]
  if {[regexp {^(.*)/D$} $name -> register] && [dict exists $registers $register]} {
    foreach corner {slow fast} {
      report_checks -path_delay [expr {$corner eq "slow" ? "max" : "min"}] -corner $corner -to $pin \
        -fields {slew cap} -digits 1 >> $reports/eco_paths.rpt
    }
  }
}
