# ============================================================================
# route_global.tcl
# Global route, repair on its parasitics, antennas
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]

load_corners $::env(CTS_ODB)
set_cell_choices
set reports $::env(REPORT_DIR)

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# GROUTE_ADJUSTMENTS pairs each layer with the share of its tracks that the
# global router leaves to the detailed router.
foreach {layer adjustment} $::env(GROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# With GROUTE_RESISTANCE_AWARE set, the nets with the least slack are laid on
# the layers of least resistance. The top's scan nets run 350 um between the
# south edge and the northern tiles, and on M3 one of 115 um took 55 ps. Every
# call takes the flag, since a call without it clears the setting.
set resistance [expr {[env_list GROUTE_RESISTANCE_AWARE] eq "1" ? "-resistance_aware" : ""}]

proc route_incremental {name} {
  global reports resistance
  global_route {*}$resistance -start_incremental
  detailed_placement
  global_route {*}$resistance -end_incremental -congestion_report_file $reports/7_1_congestion_$name.rpt
}

pin_access
global_route {*}$resistance -congestion_iterations 30 -congestion_report_file $reports/7_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners 7_1_route

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design
route_incremental design

estimate_parasitics -global_routing
repair_timing -setup -hold \
  -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -hold_margin $::env(TREE_HOLD_MARGIN) \
  -sequence "unbuffer,sizeup,swap,buffer,vt_swap,clone,split"
route_incremental timing

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit's LEF holds no antenna rules and no diode, so check_antennas is
# expected to find nothing and repair_antennas has nothing to place.
set antennas [check_antennas -report_file $reports/7_1_antennas.rpt]
puts "Antenna violations: $antennas"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

connect_supplies
check_placement -verbose
check_stage 1

estimate_parasitics -global_routing
report_design_area
report_corners 7_1_groute

save_stage $::env(STAGE_DB)
