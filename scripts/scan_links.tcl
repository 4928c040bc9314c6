# ============================================================================
# scan_links.tcl
# Scan ports reach only scan pins
# ============================================================================

# A block master (the tile at the top) counts as a scan sink at its scan_in
# pins and as a scan source at its scan_out pins, and is checked on its own.
set level $::env(SCAN_LINK_LEVEL)
set odb   $::env(SCAN_LINK_ODB)
set failures {}

proc fail {text} {
  global failures
  lappend failures $text
  puts "scan_links: FAIL $text"
}

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

# Nets that scan_en reaches through buffers alone
proc enable_nets {block} {
  set port [$block findBTerm scan_en]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "[$block getName]: no scan_en port net"
    return {}
  }
  set nets [list [$port getNet]]
  for {set at 0} {$at < [llength $nets]} {incr at} {
    foreach iterm [[lindex $nets $at] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && $output ni $nets} {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}

if {![file exists $odb]} {
  fail "$level: no database $odb"
} else {
  read_db $odb
  set block [ord::get_db_block]
  set enables [enable_nets $block]
  set inputs 0
  set outputs 0

  # Scan inputs
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} {
      continue
    }
    incr inputs
    set nets [list [$bterm getNet]]
    set sinks 0
    for {set at 0} {$at < [llength $nets]} {incr at} {
      set net [lindex $nets $at]
      if {$net eq "NULL"} {
        fail "$level [$bterm getName]: unconnected"
        break
      }
      foreach other [$net getBTerms] {
        if {$other ne $bterm} {
          fail "$level [$bterm getName] reaches port [$other getName]"
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set pin    [[$iterm getMTerm] getName]
        if {[is_buffer $inst]} {
          lappend nets [[$inst findITerm Y] getNet]
        } elseif {[$master isBlock] && [string match scan_in* $pin]} {
          incr sinks
        } elseif {[string match SDFH* [$master getName]] && $pin eq "SI"} {
          if {[[$inst findITerm SE] getNet] ni $enables} {
            fail "$level [$bterm getName] reaches [$inst getName]/SI, whose SE is not scan_en"
          }
          incr sinks
        } else {
          fail "$level [$bterm getName] reaches [$inst getName]/$pin ([$master getName])"
        }
      }
    }
    if {$sinks != 1} {
      fail "$level [$bterm getName] reaches $sinks scan pins, not one"
    }
  }

  # Blocks take scan_en as their own
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst findITerm {scan_in[0]}] eq "NULL"} {
      continue
    }
    set pin [$inst findITerm scan_en]
    if {$pin eq "NULL" || [$pin getNet] ni $enables} {
      fail "$level [$inst getName]/scan_en is not on scan_en"
    }
  }

  # Scan outputs
  foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      continue
    }
    incr outputs
    set net [$bterm getNet]
    while 1 {
      if {$net eq "NULL"} {
        fail "$level [$bterm getName]: no driver"
        break
      }
      set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
      if {[llength $drivers] != 1} {
        fail "$level [$bterm getName]: [llength $drivers] drivers"
        break
      }
      set inst   [[lindex $drivers 0] getInst]
      set master [$inst getMaster]
      set pin    [[[lindex $drivers 0] getMTerm] getName]
      if {[is_buffer $inst]} {
        set net [[$inst findITerm A] getNet]
      } elseif {([$master isBlock] && [string match scan_out* $pin]) || ([string match SDFH* [$master getName]] && $pin eq "QN")} {
        break
      } else {
        fail "$level [$bterm getName] is driven by [$inst getName]/$pin ([$master getName])"
        break
      }
    }
  }

  if {$inputs == 0 || $outputs == 0} {
    fail "$level: $inputs scan inputs and $outputs scan outputs"
  }
  puts "$level: $inputs scan inputs, $outputs scan outputs"
}

if {[llength $failures] > 0} {
  puts "SCAN LINKS $level FAIL"
  exit 1
}
puts "SCAN LINKS $level PASS"
