# ============================================================================
# rc_calibration.tcl
# Wire lengths and slack for the RC calibration
# ============================================================================

source [file join [file dirname [info script]] .. flow common corners.tcl]

load_corners $::env(RC_ODB)
set out $::env(RC_OUT)
file mkdir $out

set metals {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set vias   {V1 V2 V3 V4 V5 V6 V7 V8}

proc clear_rc {} {
  foreach layer $::metals {
    set_layer_rc -layer $layer -resistance 0 -capacitance 0
  }
  foreach via $::vias {
    set_layer_rc -via $via -resistance 0
  }
  set_wire_rc -signal -resistance 0 -capacitance 0
  set_wire_rc -clock -resistance 0 -capacitance 0
}

proc write_slack {file label} {
  set channel [open $file a]
  foreach corner {slow fast} {
    puts $channel [format "%s %s setup %.2f hold %.2f" $label $corner \
      [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
  }
  close $channel
}

proc write_paths {file} {
  foreach {corner delay} {slow max fast min} {
    report_checks -path_delay $delay -scenes $corner -group_path_count 5 -endpoint_path_count 1 \
      -fields {cap slew} -digits 1 > ${file}_${delay}_$corner.rpt
  }
}

set mode $::env(RC_MODE)
if {$mode ni {lengths estimate extracted}} {
  utl::error FLW 60 "RC_MODE must be lengths, estimate or extracted"
}

# ----------------------------------------------------------------------------
# Lengths as the estimates see them
# ----------------------------------------------------------------------------

if {$mode eq "lengths"} {
  set channel [open $out/clock_nets.txt w]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      puts $channel [$net getName]
    }
  }
  close $channel

  # With one layer at 1 fF/um and its via below at 1 ohm, every other value
  # at zero, a net's capacitance in the estimate is its length on that layer
  # in um and its resistance the count of those vias in ohm.
  foreach layer [lrange $metals 0 6] via [lrange $vias 0 6] {
    clear_rc
    set_layer_rc -layer $layer -capacitance 1
    set_layer_rc -via $via -resistance 1e-3
    estimate_parasitics -global_routing -spef_file $out/groute_$layer.spef
  }

  # Nets that the global routes miss fall back on the wire values.
  clear_rc
  set_wire_rc -signal -capacitance 1
  set_wire_rc -clock -capacitance 1
  estimate_parasitics -global_routing -spef_file $out/groute_wire.spef
  estimate_parasitics -placement -spef_file $out/placement.spef
}

# ----------------------------------------------------------------------------
# Slack on an estimate
# ----------------------------------------------------------------------------

if {$mode eq "estimate"} {
  if {[env_list RC_FILE] ne ""} {
    source $::env(RC_FILE)
  }
  estimate_parasitics -$::env(RC_ESTIMATE) -spef_file $out/$::env(RC_LABEL).spef
  write_slack $out/slack.txt $::env(RC_LABEL)
  write_paths $out/$::env(RC_LABEL)
}

# ----------------------------------------------------------------------------
# Slack on the extraction
# ----------------------------------------------------------------------------

if {$mode eq "extracted"} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RC_SPEF)
  }
  write_slack $out/slack.txt $::env(RC_LABEL)
  write_paths $out/$::env(RC_LABEL)
}
