# ============================================================================
# check_floorplan.tcl
# Floorplan and scan targets on a placed database
# ============================================================================

source $::env(VARS_TCL)
read_db $::env(CHECK_DB)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set target_aspect          1.6
set target_utilization     58.0
set max_placed_utilization 72.0
set target_top_layer       M6
set free_track_step        3
set max_chain_length       600
set scan_chains            $::env(SCAN_CHAINS)

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set errors 0

proc fail {message} {
  global errors
  puts "FAIL  $message"
  incr errors
}

proc pass {message} {
  puts "ok    $message"
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set aspect      [expr {$core_height / $core_width}]
if {abs($aspect - $target_aspect) > 0.02 * $target_aspect} {
  fail [format "core aspect %.3f, target %.2f with the long edge vertical" $aspect $target_aspect]
} else {
  pass [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect]
}

# The target holds for the synthesized netlist, whose area Yosys reports.
# The placed cells, with scan, port buffers, repair and taps, have a ceiling
# that leaves room for the clock tree and routing.
set report [open $::env(SYNTH_STAT)]
regexp {Chip area for top module '[^']*': ([0-9.]+)} [read $report] -> synth_area
close $report
set utilization [expr {100.0 * $synth_area / ($core_width * $core_height)}]
if {abs($utilization - $target_utilization) > 1.0} {
  fail [format "synthesized utilization %.1f%%, target %.0f%%" $utilization $target_utilization]
} else {
  pass [format "synthesized utilization %.1f%%" $utilization]
}

set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed [expr {100.0 * $placed_area / ($core_width * $core_height)}]
if {$placed > $max_placed_utilization} {
  fail [format "placed utilization %.1f%%, ceiling %.0f%%" $placed $max_placed_utilization]
} else {
  pass [format "placed utilization %.1f%%" $placed]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Before legalization only the centres are held to the core.
set outside {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
    lappend outside [$inst getName]
  }
}
if {[llength $outside] > 0} {
  fail "[llength $outside] cells outside the core: [lrange $outside 0 9]"
} else {
  pass "every cell inside the core"
}

# Of the top layer's tracks outside the supply straps, one in three must be
# blocked across the whole tile, which leaves it free for the top.
set free_layer [$tech findLayer $target_top_layer]
set half       [expr {[$free_layer getWidth] / 2}]
set spacing    [$free_layer getSpacing]
set straps {}
set blocks {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $free_layer} {
        lappend straps [list [$box yMin] [$box yMax]]
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $free_layer && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
    lappend blocks [list [$box yMin] [$box yMax]]
  }
}
proc covers {ranges low high gap} {
  foreach range $ranges {
    lassign $range range_low range_high
    if {$high + $gap > $range_low && $low - $gap < $range_high} {
      return 1
    }
  }
  return 0
}
set clear_tracks 0
set blocked 0
foreach y [[$block findTrackGrid $free_layer] getGridY] {
  if {[covers $straps [expr {$y - $half}] [expr {$y + $half}] $spacing]} {
    continue
  }
  incr clear_tracks
  if {[covers $blocks $y $y 0]} {
    incr blocked
  }
}
set wanted [expr {$clear_tracks / $free_track_step}]
if {$blocked < $wanted} {
  fail "$blocked of $clear_tracks $target_top_layer tracks kept free, want $wanted"
} else {
  pass "$blocked of $clear_tracks $target_top_layer tracks outside the straps kept free for the top"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {[$box xMin] != [$die xMin] || $level > [[$tech findLayer $target_top_layer] getRoutingLevel]} {
        lappend misplaced [$bterm getName]
      }
    }
  }
}
if {[llength $misplaced] > 0} {
  fail "[llength $misplaced] pins off the west edge or above $target_top_layer: [lrange $misplaced 0 9]"
} else {
  pass "every signal pin on the west edge"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
    if {[$inst getOrient] ne "R0"} {
      fail "macro [$inst getName] in [$inst getOrient], want R0"
    }
  }
}
pass "$macros macros"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# SE may sit behind the buffers that placement put on scan_en.
proc source_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^BUFx} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

set enable_nets [dict create]
set plain {}
set scan_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFF* $name]} {
    lappend plain [$inst getName]
  } elseif {[string match SDFH* $name]} {
    incr scan_flops
    set net [[$inst findITerm SE] getNet]
    if {![dict exists $enable_nets $net]} {
      dict set enable_nets $net [expr {$net ne "NULL" ? [source_port $net] : ""}]
    }
    if {[dict get $enable_nets $net] ne "scan_en"} {
      fail "[$inst getName] SE is not driven from scan_en"
    }
  }
}
if {[llength $plain] > 0} {
  fail "[llength $plain] flops without scan: [lrange $plain 0 9]"
} else {
  pass "$scan_flops scan flops, none plain"
}

# A chain is followed from its scan_in port through SI and QN to scan_out,
# across buffers. A flop's QN can drive functional buffers besides the
# chain, so every buffer tree below it is searched for the next SI pin or
# the port. Unstitched chains (SI still open) are reported and not judged.
proc next_link {net chain} {
  set nets [list $net]
  for {set at 0} {$at < [llength $nets]} {incr at} {
    set current [lindex $nets $at]
    foreach out [$current getBTerms] {
      if {[$out getName] eq "scan_out\[$chain\]"} {
        return [list port $out]
      }
    }
    foreach iterm [$current getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop [$iterm getInst]]
      }
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "A" && [string match BUFx* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && $output ni $nets} {
          lappend nets $output
        }
      }
    }
  }
  return {}
}

set stitched 0
set chained 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set ends ""
  set steps 0
  while {$net ne "NULL" && [incr steps] <= 2 * $scan_flops} {
    set link [next_link $net $chain]
    if {$link eq ""} {
      break
    }
    lassign $link kind object
    if {$kind eq "port"} {
      set ends [$object getName]
      break
    }
    incr length
    set net [[$object findITerm QN] getNet]
  }
  if {$length == 0} {
    continue
  }
  incr stitched
  incr chained $length
  if {$ends eq ""} {
    fail "chain $chain of $length flops does not reach scan_out\[$chain\]"
  } elseif {$length > $max_chain_length} {
    fail "chain $chain holds $length flops, limit $max_chain_length"
  } else {
    pass "chain $chain: $length flops"
  }
}
set chains_needed [expr {($scan_flops + $max_chain_length - 1) / $max_chain_length}]
if {$scan_chains != $chains_needed} {
  fail "$scan_chains chains planned, $scan_flops flops need $chains_needed"
} else {
  pass "$scan_chains chains for $scan_flops flops"
}
if {$stitched == 0} {
  puts "note  chains not stitched yet"
} elseif {$stitched != $scan_chains} {
  fail "$stitched chains, want $scan_chains"
} elseif {$chained != $scan_flops} {
  fail "chains hold $chained of $scan_flops scan flops"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

if {$::env(MIN_ROUTING_LAYER) ne "M2" || $::env(MAX_ROUTING_LAYER) ne $target_top_layer} {
  fail "signal routing $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), want M2 to $target_top_layer"
} else {
  pass "signal routing M2 to $::env(MAX_ROUTING_LAYER)"
}

set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        fail "[$net getName] has a strap on [$layer getName]"
        break
      }
    }
  }
}
foreach name {VDD VSS} {
  set layers {}
  foreach pin [[$block findBTerm $name] getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if {[lsort -unique $layers] ne $target_top_layer} {
    fail "$name pins on [lsort -unique $layers], want $target_top_layer straps"
  } else {
    pass "$name pins on the $target_top_layer straps"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$errors > 0} {
  puts "FLOORPLAN CHECK FAILED: $errors"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
