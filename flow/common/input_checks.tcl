# ============================================================================
# input_checks.tcl
# Derated input setup and hold tables for timing models
# ============================================================================

# write_timing_model clears the derates while it measures and gives each
# setup and hold check one value, at the slew of the SDC's port driver. The
# level above derates the model's delay arcs only, and the top's wires bring
# up to 350 ps of slew to the tile's pins. On the tile's scan_in[2] at the slow corner the lost
# derates made the setup check 14 ps optimistic, and the driver's 14 ps of
# slew, against 154 ps in the top, another 25 ps. The checks are measured
# again with the derates at each slew of the index, and replace the written
# ones as tables.

# Worst check of one pin edge for each capturing clock, against the clock at
# the flop. Setup is the data delay plus the flop's setup less the clock
# latency, and hold the clock latency plus the flop's hold less the data
# delay. Every endpoint is listed, not only the worst of each group, because
# the top's resets also end at a gate input under their max-delay exception.
# That end has no capturing clock and the least slack, and is skipped.
proc input_check_values {port edge delay} {
  set values [dict create]
  foreach end [find_timing_paths -path_delay $delay -${edge}_from $port \
      -group_path_count 1000000 -endpoint_path_count 1] {
    set clock [$end target_clk]
    if {$clock eq "NULL"} {
      continue
    }
    set start   [get_property [lindex [get_property $end points] 0] arrival]
    set data    [expr {[sta::time_sta_ui [$end data_arrival_time]] - $start}]
    set check   [sta::time_sta_ui [$end margin]]
    set latency [sta::time_sta_ui [$end target_clk_delay]]
    if {$delay eq "max"} {
      set value [expr {$data + $check - $latency}]
    } else {
      set value [expr {$latency + $check - $data}]
    }
    set name [get_name $clock]
    if {![dict exists $values $name] || $value > [dict get $values $name]} {
      dict set values $name $value
    }
  }
  return $values
}

# Rewrites the checks of lib_file as tables over the pin slew. With
# slew_limit given, every data input also gets it as max_transition.
proc write_input_checks {lib_file {slew_limit ""}} {
  set check_slews {5 20 40 80 160 320}
  set inputs      [all_inputs -no_clocks]
  set data_pins   [lmap port $inputs {get_full_name $port}]

  # OpenSTA has no command that removes a driving cell, and the cell would
  # hold the pin slew. A driver without a cell leaves the slew to
  # set_input_transition.
  foreach port $inputs {
    sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall min_max
  }

  # Every search from a port repeats STA-1010 for the top's two asynchronous
  # clocks, so the warning is held back while the checks are measured.
  suppress_message STA 1010

  # Checks at each pin slew
  set measured [dict create]
  foreach slew $check_slews {
    set_input_transition $slew $inputs
    foreach port $inputs {
      foreach edge {rise fall} {
        foreach delay {max min} {
          dict for {clock value} [input_check_values $port $edge $delay] {
            dict lappend measured [list [get_full_name $port] $clock $delay $edge] [format %.5f $value]
          }
        }
      }
    }
  }
  unsuppress_message STA 1010

  # Tables in place of the written checks
  set file [open $lib_file]
  set lib [read $file]
  close $file

  set index "index_1(\"[join $check_slews {, }]\");"
  set template "  lu_table_template(check_slew) {\n    variable_1 : constrained_pin_transition;\n    $index\n  }\n"
  if {![regsub {\n  lu_table_template\(} $lib "\n$template  lu_table_template(" lib]} {
    utl::error FLW 31 "no table template in $lib_file"
  }

  set lines    {}
  set pin      ""
  set clock    ""
  set check    ""
  set key      ""
  set replaced 0
  set limited  0
  foreach line [split $lib \n] {
    regexp {related_pin : "(.*)";} $line -> clock
    if {[regexp {^\s*(?:pin|bus)\("(.*)"\)} $line -> pin]} {
      set check ""
    } elseif {$slew_limit ne "" && $pin in $data_pins && [regexp {^(\s*)direction : input;} $line -> indent]} {
      lappend lines $line "${indent}max_transition : $slew_limit;"
      incr limited
      continue
    } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
      set check [expr {$type eq "setup_rising" ? "max" : $type eq "hold_rising" ? "min" : ""}]
      if {$check eq "" && [regexp {^(setup|hold|recovery|removal)_} $type]} {
        utl::error FLW 32 "$pin: $type checks are not measured"
      }
    } elseif {$check ne "" && [regexp {^(\s*)(rise|fall)_constraint\(scalar\)} $line -> indent edge]} {
      set key [list $pin $clock $check $edge]
      if {![dict exists $measured $key]} {
        utl::error FLW 33 "$pin: no $edge path to $clock for the $check check"
      }
      lappend lines "$indent${edge}_constraint(check_slew) \{" "$indent  $index"
      continue
    } elseif {$key ne "" && [regexp {^(\s*)values\(} $line -> indent]} {
      lappend lines "${indent}values(\"[join [dict get $measured $key] {, }]\");"
      set key ""
      incr replaced
      continue
    }
    lappend lines $line
  }
  if {$replaced != [dict size $measured]} {
    utl::error FLW 34 "[dict size $measured] checks measured, $replaced in $lib_file"
  }
  if {$slew_limit ne "" && $limited != [llength $data_pins]} {
    utl::error FLW 35 "[llength $data_pins] data inputs, $limited slew limits in $lib_file"
  }

  set file [open $lib_file w]
  puts -nonewline $file [join $lines \n]
  close $file

  set summary "Input checks: $replaced derated tables over pin slews of [join $check_slews {, }] ps"
  if {$slew_limit ne ""} {
    append summary ", $limited inputs limited to $slew_limit ps"
  }
  puts $summary
}
