# ============================================================================
# flow_test_pins.sdc
# Test pin settings read by the flow only
# ============================================================================

# The flow times one mode with scan_en left free, so that the shift paths of
# clk_core get hold repair. scan_en's input delay is at clk_core there, so its
# paths to the clk_reg chain fall under the crossing lines and get none; the
# shift mode's sign-off checks them. scan_en is held at 0 in func and bist and
# switches only in the shift mode, whose constraints time its paths to the
# scan flops and clock gates of each clock for setup and hold at the 10 ns
# period, each from an input delay at that clock, so its setup at the
# functional period is not a real path.
set_false_path -setup -from [get_ports scan_en]

# test_mode is static in every mode. Left free, it put the reset bypass
# multiplexers on the functional paths to every flop's reset.
if {[llength [get_ports -quiet test_mode]] > 0} {
  set_case_analysis 0 [get_ports test_mode]
}
