# ============================================================================
# oit_tile_func.sdc
# Sort-and-blend tile, functional timing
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

# ----------------------------------------------------------------------------
# clk_core
# ----------------------------------------------------------------------------

# The own stages and sign-off read the SDC from the project's root. ORFS
# reads its copy from its own folder, with PROJECT_ROOT set by config.mk.
set period_file constraints/core_period.tcl
if {![file exists $period_file]} {
  set period_file $::env(PROJECT_ROOT)/$period_file
}
source $period_file

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk_core]
}

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# The tile's timing views are written with ::tile_views set, and without a
# driver on the clock, which write_timing_model would add to every arc.
if {![info exists ::tile_views] || !$::tile_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk_core]
}

set outside [at_mean_arrival clk_core]

# ----------------------------------------------------------------------------
# Walker token port
# ----------------------------------------------------------------------------

# Tokens leave a walker flop in the top and are registered at the tile pins,
# so 70% of the period is left to the top for its wire across the macros.
set token_inputs [get_ports {in_* rst_n}]
set_input_delay {*}$outside -max [expr {0.70 * $core_period}] $token_inputs
set_input_delay {*}$outside -min 0                            $token_inputs

# ----------------------------------------------------------------------------
# Pixel and count outputs
# ----------------------------------------------------------------------------

set flop_outputs [get_ports {out_valid out_data* credit merge}]
set_output_delay {*}$outside -max [expr {0.70 * $core_period}] $flop_outputs
set_output_delay {*}$outside -min 0                            $flop_outputs

# out_ready comes straight from the top's output arbiter, which takes 60%.
set_input_delay {*}$outside -max [expr {0.60 * $core_period}] [get_ports out_ready]
set_input_delay {*}$outside -min 0                            [get_ports out_ready]

# ----------------------------------------------------------------------------
# Test control and scan
# ----------------------------------------------------------------------------

set test_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max [expr {0.50 * $core_period}] $test_inputs
set_input_delay {*}$outside -min 0                            [get_ports scan_en]

# Each scan input arrives from the top's own port at least 28 ps after the
# tile's mean clock arrival, at any period. The top's port budgets count
# from the top's registers, and its tree clocks them after the tiles' flops
# (run 29 at FF: the top's mean at 287.8 ps), and each port has its own
# input buffer and wire ahead of the tile pin. With a minimum of 0 the tile
# put three or four hold buffers (60 to 100 ps at SS) between each scan input
# and its first flop, and the top's scan-input paths then missed setup by
# 12.1 ps against their 50% outside budget (run 29, first repair round). The
# top's sign-off checks hold at the tile pins against these views, and flat
# timing at the flops, so the minimum is checked where it is used.
set scan_in_hold_budget 28
set_input_delay {*}$outside -min $scan_in_hold_budget [get_ports scan_in*]

set_output_delay {*}$outside -max [expr {0.50 * $core_period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0                            [get_ports scan_out*]
