# ============================================================================
# cones.tcl
# Fan-in cones of the ECO's registers and outputs
# ============================================================================

source [file join [file dirname [info script]] .. flow common load.tcl]

# A routed database or a synthesized netlist
if {[string match *.odb $::env(CONE_SOURCE)]} {
  read_libraries
  read_db $::env(CONE_SOURCE)
} else {
  read_libraries
  read_lefs
  read_verilog $::env(CONE_SOURCE)
  link_design $::env(DESIGN_NAME)
}
set block [ord::get_db_block]

# Names lose their escapes, so that a database and a netlist agree.
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Points
# ----------------------------------------------------------------------------

# Each register of CONE_REGISTERS is judged at its D pin, and each output of
# CONE_OUTPUTS at its port.
set points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && [$inst findITerm D] ne "NULL"
      && [matches [plain [$inst getName]] $::env(CONE_REGISTERS)]} {
    lappend points [list "[plain [$inst getName]]/D" [[$inst findITerm D] getNet]]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [matches [plain [$bterm getName]] [env_list CONE_OUTPUTS]]} {
    lappend points [list [plain [$bterm getName]] [$bterm getNet]]
  }
}
if {[llength $points] == 0} {
  utl::error FLW 40 "no register or output matches the cone patterns"
}

# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

# A cone stops at registers, macros and input ports, whose outputs become
# the module's inputs by the driver's name.
set wires   [dict create]
set inputs  [dict create]
set gates   [dict create]
set pending {}
foreach point $points {
  lappend pending [lindex $point 1]
}

proc wire_name {net} {
  global wires inputs gates pending
  if {[dict exists $wires $net]} {
    return [dict get $wires $net]
  }
  set driver ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [plain [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      set driver "[plain [$inst getName]]/[[$iterm getMTerm] getName]"
    } else {
      set driver gate
      if {![dict exists $gates $inst]} {
        dict set gates $inst 1
        lappend pending $inst
      }
    }
  }
  if {$driver eq ""} {
    utl::error FLW 41 "net [$net getName] has no driver"
  }
  if {$driver eq "gate"} {
    set name "w[dict size $wires]"
  } else {
    set name $driver
    dict set inputs $name 1
  }
  dict set wires $net $name
  return $name
}

set cells {}
while {[llength $pending] > 0} {
  set item [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[string match *dbNet* $item]} {
    wire_name $item
    continue
  }
  set pins {}
  foreach iterm [$item getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" || $type eq "GROUND" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend pins [list [[$iterm getMTerm] getName] [wire_name [$iterm getNet]]]
  }
  lappend cells [list [[$item getMaster] getName] $pins]
}

# ----------------------------------------------------------------------------
# Module
# ----------------------------------------------------------------------------

proc escaped {name} {
  return "\\$name "
}

set file [open $::env(CONE_OUT) w]
puts $file "// Written by eco/cones.tcl from [file tail $::env(CONE_SOURCE)]"
puts $file "module $::env(CONE_MODULE) ("
set ports {}
foreach name [lsort [dict keys $inputs]] {
  lappend ports "  input [escaped $name]"
}
foreach point $points {
  lappend ports "  output [escaped [lindex $point 0]]"
}
puts $file "[join $ports ,\n]\n);"
foreach name [lsort -unique [dict values $wires]] {
  if {![dict exists $inputs $name]} {
    puts $file "  wire [escaped $name];"
  }
}
set index 0
foreach cell $cells {
  lassign $cell master pins
  set connections {}
  foreach pin $pins {
    lappend connections ".[lindex $pin 0]([escaped [lindex $pin 1]])"
  }
  puts $file "  $master g$index ([join $connections {, }]);"
  incr index
}
foreach point $points {
  puts $file "  assign [escaped [lindex $point 0]] = [escaped [wire_name [lindex $point 1]]];"
}
puts $file "endmodule"
close $file

puts [format "Cones of %d points: %d gates, %d inputs" [llength $points] [llength $cells] [dict size $inputs]]
