# ============================================================================
# oit_top_func.sdc
# Resolve unit top level, functional timing
# ============================================================================

# Times in ps, capacitance in fF. The bist mode reads this file too.
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Analysis conditions
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The node bank and head table have a typical view only.
set typical_only [get_lib_cells -quiet {*/fakeram_256x64 */fakeregfile_32x46}]
if {[llength $typical_only] > 0} {
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late  1.10 -cell_delay $typical_only
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The own stages and sign-off read the SDC from the project's root. ORFS
# reads its copy from its own folder, with PROJECT_ROOT set by config.mk.
set period_file constraints/core_period.tcl
if {![file exists $period_file]} {
  set period_file $::env(PROJECT_ROOT)/$period_file
}
source $period_file
set reg_period 4000

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg  -period $reg_period  [get_ports clk_reg]

set_clock_uncertainty -setup 28 [get_clocks {clk_core clk_reg}]
set_clock_uncertainty -hold  8  [get_clocks {clk_core clk_reg}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk_core clk_reg}]
}

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# The hand-off timing views are written with ::handoff_views set, and
# without a driver on the clocks, which write_timing_model would add to
# every arc.
if {![info exists ::handoff_views] || !$::handoff_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core clk_reg}]
}

# The budgets count from the top's own registers, with the tiles left out as
# blocks. Flat timing, where the tiles' flops would move the mean, names the
# register that a session of the routed top with the tiles' views chose
# (scripts/port_reference.tcl), in ::port_reference.
proc port_outside {clock} {
  if {![info exists ::port_reference]} {
    return [at_mean_arrival $clock]
  }
  set pins [get_pins -quiet [dict get $::port_reference $clock]]
  if {[llength $pins] != 1} {
    error "port reference of $clock: [llength $pins] pins match [dict get $::port_reference $clock]"
  }
  return [list -clock $clock -reference_pin $pins]
}

set core_outside [port_outside clk_core]
set reg_outside  [port_outside clk_reg]

# ----------------------------------------------------------------------------
# Fragment port (clk_core)
# ----------------------------------------------------------------------------

set_input_delay  {*}$core_outside -max [expr {0.45 * $core_period}] [get_ports {frag_valid frag_data* frag_mask* frag_last}]
set_input_delay  {*}$core_outside -min 0                            [get_ports {frag_valid frag_data* frag_mask* frag_last}]
set_output_delay {*}$core_outside -max [expr {0.45 * $core_period}] [get_ports frag_ready]
set_output_delay {*}$core_outside -min 0                            [get_ports frag_ready]

# ----------------------------------------------------------------------------
# Pixel port (clk_core)
# ----------------------------------------------------------------------------

set_input_delay  {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports pix_ready]
set_input_delay  {*}$core_outside -min 0                            [get_ports pix_ready]
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports {pix_valid pix_data*}]
set_output_delay {*}$core_outside -min 0                            [get_ports {pix_valid pix_data*}]

# ----------------------------------------------------------------------------
# Register port (clk_reg)
# ----------------------------------------------------------------------------

set_input_delay  {*}$reg_outside -max [expr {0.50 * $reg_period}] [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay  {*}$reg_outside -min 0                           [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$reg_outside -max [expr {0.50 * $reg_period}] [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg_outside -min 0                           [get_ports {reg_ack reg_rdata*}]

# ----------------------------------------------------------------------------
# Test control and scan
# ----------------------------------------------------------------------------

# The last chain holds the clk_reg flops, every other chain clk_core flops.
set chains       [llength [get_ports scan_in*]]
set reg_scan_in  [get_ports "scan_in\[[expr {$chains - 1}]\]"]
set reg_scan_out [get_ports "scan_out\[[expr {$chains - 1}]\]"]
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < $chains - 1} {incr chain} {
  lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$core_outside -max [expr {0.50 * $core_period}] [concat [get_ports {test_mode scan_en}] $core_scan_in]
set_input_delay  {*}$core_outside -min 0                            [concat [get_ports {test_mode scan_en}] $core_scan_in]
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0                            $core_scan_out

# The core scan links carry data only while scan_en is high, in the shift
# mode, which times them at its own clock. In func and bist scan_en is held
# low (test_off.sdc), every scan flop takes its D input and the scan outputs
# carry nothing that is used, so their setup gets two cycles here and their
# hold stays at the same edge. A false path instead would leave the scan
# inputs untimed, which sign-off's crossing check takes as asynchronous.
# make check-scan-links shows on the final layouts that each scan input
# reaches only SI pins whose SE is scan_en, or a tile's scan input, and that
# each scan output is driven only by a scan flop or a tile.
set_multicycle_path 2 -setup -from $core_scan_in
set_multicycle_path 1 -hold  -from $core_scan_in
set_multicycle_path 2 -setup -to   $core_scan_out
set_multicycle_path 1 -hold  -to   $core_scan_out

set_input_delay  {*}$reg_outside -max [expr {0.50 * $reg_period}] $reg_scan_in
set_input_delay  {*}$reg_outside -min 0                           $reg_scan_in
set_output_delay {*}$reg_outside -max [expr {0.50 * $reg_period}] $reg_scan_out
set_output_delay {*}$reg_outside -min 0                           $reg_scan_out

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both resets are asynchronous and enter two-flop synchronizers, whose first
# stage may go metastable. Each is bounded by one period of its own clock so
# that release reaches the synchronizer in the next cycle. Hold is not checked
# because the release is resolved by the synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay $reg_period -ignore_clock_latency -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]

# ----------------------------------------------------------------------------
# Register port crossings
# ----------------------------------------------------------------------------

# clk_reg and clk_core are asynchronous. The request, acknowledge and reset
# indications cross through two-flop synchronizers. The register port loads
# the access when a request starts and only a core reset clears it, so the
# access stays stable while clk_core samples it, a register port reset
# included. Read data is held by the registers while the acknowledge is high.
# Every crossing is bounded by one core period so that qualified data has
# settled before the synchronized request or acknowledge that qualifies it.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
