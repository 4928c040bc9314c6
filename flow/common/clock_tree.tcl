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
detailed_placement

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_corner_constraints
estimate_parasitics -placement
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
