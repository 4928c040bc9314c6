# ============================================================================
# corners.tcl
# Slow and fast corners for the stages after placement
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

# The RVT buffer of each corner is read for the SDC's port driver only.
# The SRAMs have one typical view, which serves both corners, and the
# tile has a view of each (BLOCK_LIBS_SLOW, BLOCK_LIBS_FAST).
proc read_corner_libraries {} {
  source $::env(PLATFORM_TCL)
  define_corners slow fast
  set invbuf $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT
  set memories [lsearch -all -inline -not -glob [env_list ADDITIONAL_LIBS] *INVBUF*]
  foreach lib [concat $::env(WC_NLDM_LIB_FILES) ${invbuf}_SS_nldm_220122.lib.gz $memories [env_list BLOCK_LIBS_SLOW]] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(BC_NLDM_LIB_FILES) ${invbuf}_FF_nldm_220122.lib.gz $memories [env_list BLOCK_LIBS_FAST]] {
    read_liberty -corner fast $lib
  }
}

proc read_corner_constraints {} {
  read_constraints $::env(SDC_FILE)
  port_hold_margin
  port_setup_margin
}

# Sign-off chooses the register that the port budgets count from at each
# corner alone, and the flow one register for both corners. In run 19 the
# flow's register was clocked 6.2 ps later at the fast corner than
# sign-off's, so an input port's hold read 6.2 ps better in the flow
# (scan_in[41], +8.3 ps against +2.1 ps). PORT_HOLD_MARGIN gives a margin in
# ps, then input port patterns. Once the tree is built, every path from
# those ports is held to that minimum delay, which adds the margin to its
# hold check and leaves setup and the other paths as they are.
proc port_hold_margin {} {
  set setting [env_list PORT_HOLD_MARGIN]
  if {[llength $setting] == 0 || !$::clock_tree_built} {
    return
  }
  set ports {}
  foreach port [all_inputs -no_clocks] {
    foreach pattern [lrange $setting 1 end] {
      if {[string match $pattern [get_name $port]]} {
        lappend ports $port
        break
      }
    }
  }
  if {[llength $ports] == 0} {
    utl::error FLW 3 "PORT_HOLD_MARGIN: no input port matches [lrange $setting 1 end]"
  }
  set_min_delay [lindex $setting 0] -from $ports
  puts "Hold from [llength $ports] input ports checked with [lindex $setting 0] ps of margin"
}

# A path from an input port can lose more from global route to the extracted
# layout than the repair margin allows for. On the tile of run 24, out_ready
# to the pixel FIFO read +0.5 ps at global route and -7.4 ps at sign-off.
# PORT_SETUP_MARGIN gives a margin in ps, the clock, the port's budget as a
# fraction of the period and the port patterns. Once the tree is built,
# those ports' maximum input delay is set again with the margin added, which
# tightens their setup checks only.
proc port_setup_margin {} {
  set setting [env_list PORT_SETUP_MARGIN]
  if {[llength $setting] == 0 || !$::clock_tree_built} {
    return
  }
  lassign $setting margin clock budget
  set ports {}
  foreach port [all_inputs -no_clocks] {
    foreach pattern [lrange $setting 3 end] {
      if {[string match $pattern [get_name $port]]} {
        lappend ports $port
        break
      }
    }
  }
  if {[llength $ports] == 0} {
    utl::error FLW 4 "PORT_SETUP_MARGIN: no input port matches [lrange $setting 3 end]"
  }
  set period [get_property [get_clocks $clock] period]
  set delay  [expr {$budget * $period + $margin}]
  set_input_delay {*}[at_mean_arrival $clock] -max $delay $ports
  puts [format "Setup from %d input ports checked with %.1f ps of input delay" [llength $ports] $delay]
}

proc load_corners {odb} {
  read_corner_libraries
  read_db $odb
  set ::clock_tree_built [expr {[llength [get_cells -quiet -hierarchical clkbuf_*]] > 0}]
  read_corner_constraints
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# The largest slew over both corners is the slow one's.
proc clock_pin_slew {} {
  set worst 0.0
  set worst_pin ""
  set pins [concat [all_registers -clock_pins] [get_pins -quiet -hierarchical */CLK -filter "direction == input"]]
  foreach pin [lsort -unique $pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  return [list $worst $worst_pin]
}

# Slack at both corners, the clock tree and the largest clock-pin slew, in
# the log and in REPORT_DIR/STAGE_timing.rpt.
proc report_corners {stage} {
  set reports $::env(REPORT_DIR)
  file mkdir $reports
  set lines {}
  lappend lines [format "%-8s %12s %12s %12s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach corner {slow fast} {
    lappend lines [format "%-8s %12.1f %12.1f %12.1f %12.1f" $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  if {$::clock_tree_built} {
    lassign [clock_pin_slew] slew pin
    lappend lines [format "Largest clock-pin slew %.1f ps at %s" $slew $pin]
  }
  set text [join $lines \n]
  puts $text
  set file [open $reports/${stage}_timing.rpt w]
  puts $file $text
  close $file

  if {$::clock_tree_built} {
    foreach corner {slow fast} {
      report_clock_latency -scenes $corner -digits 1 >> $reports/${stage}_timing.rpt
      report_clock_skew -setup -scenes $corner -digits 1 >> $reports/${stage}_timing.rpt
      report_clock_skew -hold -scenes $corner -digits 1 >> $reports/${stage}_timing.rpt
    }
  }
  foreach {corner delay} {slow max fast min} {
    report_checks -path_delay $delay -scenes $corner -group_path_count 10 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 1 > $reports/${stage}_${delay}_$corner.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
}
