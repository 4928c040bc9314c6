# ============================================================================
# oit_tile_shift.sdc
# Sort-and-blend tile, scan shift timing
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

set shift_period 10000

create_clock -name clk_core -period $shift_period [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk_core]
}

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set outside [at_mean_arrival clk_core]

# ----------------------------------------------------------------------------
# Every port, half the shift period outside
# ----------------------------------------------------------------------------

set data_inputs [get_ports {in_* rst_n out_ready scan_en scan_in*}]
set_input_delay {*}$outside -max [expr {0.50 * $shift_period}] $data_inputs
set_input_delay {*}$outside -min 0                             [get_ports {in_* rst_n out_ready scan_en}]

# The scan inputs keep the functional mode's minimum of 28 ps after the
# mean clock arrival (oit_tile_func.sdc), which the top's ports and wires
# give in both modes.
set_input_delay {*}$outside -min 28                            [get_ports scan_in*]

set data_outputs [get_ports {out_valid out_data* credit merge scan_out*}]
set_output_delay {*}$outside -max [expr {0.50 * $shift_period}] $data_outputs
set_output_delay {*}$outside -min 0                             $data_outputs
