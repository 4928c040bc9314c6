# ============================================================================
# oit_top_shift.sdc
# Resolve unit top level, scan shift timing
# ============================================================================

# Times in ps, capacitance in fF.
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Analysis conditions
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set typical_only [get_lib_cells -quiet {*/fakeram_256x64 */fakeregfile_32x46}]
if {[llength $typical_only] > 0} {
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late  1.10 -cell_delay $typical_only
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set shift_period 10000

create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_reg  -period $shift_period [get_ports clk_reg]

set_clock_uncertainty -setup 28 [get_clocks {clk_core clk_reg}]
set_clock_uncertainty -hold  8  [get_clocks {clk_core clk_reg}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk_core clk_reg}]
}

# ----------------------------------------------------------------------------
# Test control and resets
# ----------------------------------------------------------------------------

# The tester holds both resets released while it shifts. In test mode each
# reset port drives its domain directly, past the synchronizer. scan_en stays
# free, so that its paths to every scan flop and clock gate are timed here.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports {rst_core_n rst_reg_n}]

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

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
# Ports of each clock, half the shift period outside
# ----------------------------------------------------------------------------

set chains       [llength [get_ports scan_in*]]
set reg_scan_in  [get_ports "scan_in\[[expr {$chains - 1}]\]"]
set reg_scan_out [get_ports "scan_out\[[expr {$chains - 1}]\]"]
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < $chains - 1} {incr chain} {
  lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}

set core_inputs  [concat [get_ports {frag_valid frag_data* frag_mask* frag_last pix_ready test_mode scan_en}] $core_scan_in]
set core_outputs [concat [get_ports {frag_ready pix_valid pix_data*}] $core_scan_out]
set reg_inputs   [concat [get_ports {reg_req reg_write reg_addr* reg_wdata*}] $reg_scan_in]
set reg_outputs  [concat [get_ports {reg_ack reg_rdata*}] $reg_scan_out]

set_input_delay  {*}$core_outside -max [expr {0.50 * $shift_period}] $core_inputs
set_input_delay  {*}$core_outside -min 0                             $core_inputs

# scan_en reaches the SE pins of the clk_reg chain as well as those of the
# clk_core chains, so it also has the same budget at clk_reg. Each endpoint is
# timed from the input delay of its own clock.
set_input_delay  {*}$reg_outside -max [expr {0.50 * $shift_period}] -add_delay [get_ports scan_en]
set_input_delay  {*}$reg_outside -min 0                             -add_delay [get_ports scan_en]
set_output_delay {*}$core_outside -max [expr {0.50 * $shift_period}] $core_outputs
set_output_delay {*}$core_outside -min 0                             $core_outputs

set_input_delay  {*}$reg_outside -max [expr {0.50 * $shift_period}] $reg_inputs
set_input_delay  {*}$reg_outside -min 0                             $reg_inputs
set_output_delay {*}$reg_outside -max [expr {0.50 * $shift_period}] $reg_outputs
set_output_delay {*}$reg_outside -min 0                             $reg_outputs

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# Each chain stays in one clock domain, so shifting crosses no domain. The
# bound of the functional mode is kept for any path from a register that
# still does, and applies to no path from a port. scan_en is one tester signal
# with an input delay at each clock, and each scan flop and clock gate is
# timed for setup and hold from the delay at its own clock. From the delay at
# the other clock the same wire is timed for setup at the 10 ns period
# between the clocks, and its hold there is left out with every hold check
# between them.
source constraints/core_period.tcl
set_max_delay $core_period -ignore_clock_latency -from [all_registers -clock clk_reg -clock_pins] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [all_registers -clock clk_core -clock_pins] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
