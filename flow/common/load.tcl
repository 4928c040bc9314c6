# ============================================================================
# load.tcl
# Shared loading for the own flow stages
# ============================================================================

# VARS_TCL is written by ORFS's 'make vars' and holds the level's settings.
source $::env(VARS_TCL)

set ::flow_scan_sdc [file normalize [file join [file dirname [info script]] ../../constraints/flow_test_pins.sdc]]
set ::flow_wire_rc  [file normalize [file join [file dirname [info script]] wire_rc.tcl]]

# BLOCK_LIBS and BLOCK_LEFS hold the views of hardened blocks, which the
# Makefile passes to the top's stages only.
proc env_list {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : {}}]
}

proc read_libraries {} {
  source $::env(PLATFORM_TCL)
  foreach lib [concat $::env(LIB_FILES) [env_list BLOCK_LIBS]] {
    read_liberty $lib
  }
}

proc read_lefs {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef [concat [env_list ADDITIONAL_LEFS] [env_list BLOCK_LEFS]] {
    read_lef $lef
  }
}

# A constraint that names nothing only warns in OpenSTA, so the stage stops
# here instead of timing a design that lost part of its SDC.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  read_sdc $::flow_scan_sdc
  set log [utl::teeStringEnd]
  set misses [regexp -all -line {^\[WARNING STA-\d+\].*} $log]
  if {$misses > 0} {
    utl::error FLW 1 "$sdc: $misses constraint warnings, see above"
  }
  source $::env(PLATFORM_DIR)/setRC.tcl

  # The platform gives M8 and M9 no resistance, which stops the drop
  # analysis (PSM-0021), so they take the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  # The estimates of placement, clock tree and global route use wire values
  # fitted to each level's extraction. The platform's read short M2 nets 60%
  # high and the top's long M7 nets 25% low (run 32).
  source $::flow_wire_rc
}

proc load_stage {odb} {
  read_libraries
  read_db $odb
  read_constraints $::env(SDC_FILE)
}

# Synthesis bars the scan flops, which the swap puts in, so the repair
# stages allow them again to resize them.
proc set_cell_choices {} {
  set_dont_use $::env(DONT_USE_CELLS)
  unset_dont_use {SDFHx*_ASAP7_75t_L SDFHx*_ASAP7_75t_SL}
}

proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}

proc load_netlist {verilog} {
  read_libraries
  read_lefs
  read_verilog $verilog
  link_design $::env(DESIGN_NAME)
  read_constraints $::env(SDC_FILE)
}

proc save_stage {odb} {
  file mkdir [file dirname $odb]
  write_db $odb
}

# ----------------------------------------------------------------------------
# Stage checks
# ----------------------------------------------------------------------------

# Stops the stage on an unconstrained endpoint, an unconnected supply pin or
# a macro that is unplaced, off the grid, outside the core or overlapping.
# Before legalization the grid is checked without the cells, which are not
# on their rows yet.
proc check_stage {{legal 0}} {
  set block [ord::get_db_block]
  set failures 0

  # Spare flops have their clock pins tied, so they are the only unclocked
  # registers allowed.
  utl::teeStringBegin
  check_setup -unconstrained_endpoints -no_clock -loops -verbose
  set report [utl::teeStringEnd]
  set unclocked [regexp -all -line {^\s+(?!spare_)\S+/CLK$} $report]
  if {[regexp {[1-9]\d* unconstrained endpoints|combinational loop} $report] || $unclocked > 0} {
    puts "check_stage: unconstrained timing, see above"
    incr failures
  }

  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        puts "check_stage: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        incr failures
      }
    }
  }
  foreach net {VDD VSS} {
    set options [expr {$legal ? {} : {-floorplanning}}]
    if {[catch {check_power_grid -net $net {*}$options} message]} {
      puts "check_stage: $net grid: $message"
      incr failures
    }
  }

  set core  [$block getCoreArea]
  set grid  [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} {
      puts "check_stage: macro $name is not placed"
      incr failures
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "check_stage: macro $name lies outside the core"
      incr failures
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      puts "check_stage: macro $name is off the manufacturing grid"
      incr failures
    }
    foreach other $macros {
      lassign $other other_name other_box
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "check_stage: macros $name and $other_name overlap"
        incr failures
      }
    }
    lappend macros [list $name $box]
  }

  if {$failures > 0} {
    utl::error FLW 2 "$failures stage check failures"
  }
}
