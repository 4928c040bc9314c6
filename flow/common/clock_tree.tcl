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
# the flow's 55 ps. The flops over CTS_SINK_SLEW ps by this estimate are
# moved, in groups no wider than CTS_DIAMETER, to a new buffer beside them
# that the leaf buffer's own input drives, so that they keep the leaf's
# number of stages. A buffer in series beside each flop put the port
# registers among them up to 70 ps after the mean at SS (run 35), where
# sign-off allows 5% of the period.
# The pins are picked before any edit, since an edited net reads without its
# wires until the next estimate, and the search is repeated on the new tree.
set master [[ord::get_db] findMaster $clock_buffer]
set block  [ord::get_db_block]
set span   [ord::microns_to_dbu $::env(CTS_DIAMETER)]
set count  0
for {set pass 1} {$pass <= 3} {incr pass} {
  set leaves [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    set iterm [sta::sta_to_db_pin $pin]
    if {$slew > $::env(CTS_SINK_SLEW) && ![[[$iterm getInst] getMaster] isBlock]} {
      dict lappend leaves [$iterm getNet] [list $iterm [get_full_name $pin] $slew]
    }
  }
  if {[dict size $leaves] == 0} {
    break
  }
  dict for {leaf entries} $leaves {
    # Groups no wider than the cluster diameter
    set groups {}
    foreach entry $entries {
      lassign [[[lindex $entry 0] getInst] getLocation] x y
      set placed 0
      for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index] x0 y0 x1 y1 members
        set x0 [expr {min($x0, $x)}]
        set y0 [expr {min($y0, $y)}]
        set x1 [expr {max($x1, $x)}]
        set y1 [expr {max($y1, $y)}]
        if {$x1 - $x0 <= $span && $y1 - $y0 <= $span} {
          lset groups $index [list $x0 $y0 $x1 $y1 [concat $members [list $entry]]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list $x $y $x $y [list $entry]]
      }
    }

    # A leaf that no buffer drives gets the new buffers in series.
    set source $leaf
    foreach iterm [$leaf getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
        set source [[$driver findITerm A] getNet]
      }
    }

    foreach group $groups {
      lassign $group x0 y0 x1 y1 members
      set buffer [odb::dbInst_create $block $master clkbuf_sink_$count]
      set output [odb::dbNet_create $block clknet_sink_$count]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $output
      foreach entry $members {
        lassign $entry iterm name slew
        $iterm disconnect
        $iterm connect $output
        puts [format "%s on %s, %.1f ps" $name [$buffer getName] $slew]
      }
      $buffer setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
      $buffer setPlacementStatus PLACED
      incr count
    }
  }
  connect_supplies
  detailed_placement
  estimate_parasitics -placement
}
puts "Buffers for far sinks: $count"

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
