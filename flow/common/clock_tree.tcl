# ============================================================================
# clock_tree.tcl
# Clock tree, timing repair at both corners
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]

load_corners $::env(PLACE_ODB)
set_cell_choices

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# Only BUFx12 is offered, so the leaves keep the clock-pin slew near 35 ps
# at the slow corner, under the specification's 60 ps at typical.
set clock_buffer BUFx12_ASAP7_75t_L

# A level with macros passes their clock handling as CTS_MACRO_CLOCKS,
# which takes the memories' clock pins off before the tree and clocks them,
# and buffers the tiles' clock pins, after it.
set macro_clocks [expr {[info exists ::env(CTS_MACRO_CLOCKS)] && $::env(CTS_MACRO_CLOCKS) ne ""}]
if {$macro_clocks} {
  source $::env(CTS_MACRO_CLOCKS)
  detach_memory_clocks
}

repair_clock_inverters
clock_tree_synthesis \
  -root_buf $clock_buffer \
  -buf_list $clock_buffer \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_SINKS) \
  -sink_clustering_max_diameter $::env(CTS_DIAMETER) \
  -repair_clock_nets

if {$macro_clocks} {
  attach_memory_clocks $clock_buffer
  buffer_block_clocks $clock_buffer
}

connect_supplies

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_corner_constraints
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Far sinks
# ----------------------------------------------------------------------------

# The builder's clusters follow the sinks' count more than their spread, and
# a flop at the end of a long leaf read 69 ps of clock slew at the slow
# corner once routed (run 32, tile_rst_n_q[0] on a leaf 105 um across), over
# the flow's 55 ps. Every flop over CTS_SINK_SLEW ps by this estimate gets a
# buffer beside its clock pin now, so that the wire to it is routed and
# extracted with the rest of the tree.
# The pins are picked before any edit, since an edited net reads without its
# wires until the next estimate, and the search is repeated on the new tree.
set master [[ord::get_db] findMaster $clock_buffer]
set block  [ord::get_db_block]
set count  0
for {set pass 1} {$pass <= 3} {incr pass} {
  set far {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    set iterm [sta::sta_to_db_pin $pin]
    if {$slew > $::env(CTS_SINK_SLEW) && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend far [list $iterm [get_full_name $pin] $slew]
    }
  }
  if {[llength $far] == 0} {
    break
  }
  foreach entry $far {
    lassign $entry iterm name slew
    set inst   [$iterm getInst]
    set net    [$iterm getNet]
    set buffer [odb::dbInst_create $block $master clkbuf_sink_$count]
    set output [odb::dbNet_create $block clknet_sink_$count]
    $output setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "%s behind %s, %.1f ps" $name [$buffer getName] $slew]
    incr count
  }
  connect_supplies
  detailed_placement
  estimate_parasitics -placement
}
puts "Far sinks buffered: $count"

report_corners 6_1_tree

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup -hold \
  -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -hold_margin $::env(TREE_HOLD_MARGIN) \
  -sequence "unbuffer,sizeup,swap,buffer,vt_swap,clone,split"

connect_supplies
detailed_placement
optimize_mirroring
check_placement -verbose
check_stage 1

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_corners 6_1_cts

save_stage $::env(STAGE_DB)
