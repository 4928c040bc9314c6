# ============================================================================
# eco.tcl
# Timing and clock slew repair on the routed database
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]

load_corners $::env(ROUTE_ODB)
set_cell_choices
set reports $::env(REPORT_DIR)
set block   [ord::get_db_block]
set stage   [file rootname [file tail $::env(STAGE_DB)]]

foreach corner {slow fast} {
  read_spef -corner $corner $::env(ROUTE_SPEF)
}
report_corners ${stage}_before

# ----------------------------------------------------------------------------
# Net signatures
# ----------------------------------------------------------------------------

# A net is routed again when its pins or their cells changed, so each net's
# pins and cell positions are noted before the edits.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

set signatures [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set signatures [$net getName] [net_signature $net]
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
# Every call of the router takes the resistance flag of the route stages,
# since a call without it clears the setting.
set resistance [expr {[env_list GROUTE_RESISTANCE_AWARE] eq "1" ? "-resistance_aware" : ""}]
global_route {*}$resistance -start_incremental

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------

# A flop at the far end of a long leaf gets a buffer of its own beside its
# clock pin when its extracted clock slew at the slow corner is above
# ECO_CLOCK_SLEW ps, which keeps it under the 60 ps limit at typical.
set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set count  0
set buffered {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= $::env(ECO_CLOCK_SLEW)} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set inst  [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set net   [$iterm getNet]
  set buffer [odb::dbInst_create $block $master clkbuf_${stage}_$count]
  set output [odb::dbNet_create $block clknet_${stage}_$count]
  $output setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "%s behind %s, %.1f ps" [get_full_name $pin] [$buffer getName] [get_property $pin slew_max]]
  lappend buffered $pin
  incr count
}
connect_supplies

# Until it is routed, a new clock buffer is timed without the wire from the
# leaf to its input and without its output wire, so its flop's clock reads
# early and the hold checks into that flop read too well. Run 10 read 13.1 ps
# less after routing than the round expected; run 31 read 15.8 ps less in its
# second round and 10.9 ps less in its third (u_registers/merge_count_q[57],
# +13.3 ps expected, +2.4 ps routed). The repair therefore holds the flops
# behind this round's buffers to ECO_CLOCK_BUFFER_HOLD ps of hold uncertainty
# (the SDC's 8 ps and 20 ps for those wires). The setting lives in this
# session only and is not part of any mode's SDC.
if {[llength $buffered] > 0} {
  set_clock_uncertainty -hold $::env(ECO_CLOCK_BUFFER_HOLD) $buffered
  puts "Hold uncertainty $::env(ECO_CLOCK_BUFFER_HOLD) ps at [llength $buffered] flops behind new clock buffers"
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# Sign-off's extraction read routed slews up to 5% above the flow's, and the
# register port's read select (60 loads) failed the 320 ps Liberty limit at
# 327.9 ps where the flow read 312.7 ps (run 37). Slew is repaired to
# ECO_SLEW_MARGIN percent under the limit.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -hold \
  -setup_margin $::env(ECO_SETUP_MARGIN) \
  -hold_margin $::env(ECO_HOLD_MARGIN) \
  -sequence "unbuffer,sizeup,swap,buffer,vt_swap,clone,split"
connect_supplies

# Cells that the repair left as they were stay where they are, so that only
# new and resized cells move and their neighbours keep their pin access.
set masters [dict create]
foreach net [dict keys $signatures] {
  foreach pin [dict get $signatures $net] {
    dict set masters [lindex $pin 0] [lindex $pin 2]
  }
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
puts "Nets routed again: $changed"

# The detailed router's first pass covers the whole block even for a few
# nets, so a round that changed nothing keeps its wires as they are.
global_route {*}$resistance -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt

# The router can stop on a pin of an untouched net that lost its access
# point beside a new cell (DRT-1231). That net is then routed again too.
for {set attempt 1} {$changed > 0} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -output_drc $reports/${stage}_drc.rpt \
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

if {![design_is_routed]} {
  utl::error FLW 41 "unrouted nets after the ECO route"
}
connect_supplies
report_design_area
save_stage $::env(STAGE_DB)

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

set spef [file rootname $::env(STAGE_DB)].spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_corners $stage
