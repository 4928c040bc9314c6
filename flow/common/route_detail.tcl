# ============================================================================
# route_detail.tcl
# Detailed route and timing on extracted parasitics
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]

load_corners $::env(GROUTE_ODB)
set reports $::env(REPORT_DIR)
file mkdir $reports

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

detailed_route \
  -output_drc $reports/7_2_droute_drc.rpt \
  -output_maze $reports/7_2_droute_maze.log \
  -drc_report_iter_step 5 \
  -droute_end_iter $::env(DROUTE_END_ITERATION) \
  -verbose 1

set antennas [check_antennas -report_file $reports/7_2_antennas.rpt]
puts "Antenna violations: $antennas"

if {![design_is_routed]} {
  utl::error FLW 40 "unrouted nets after detailed route"
}

connect_supplies
report_design_area

# extract_parasitics drops the router's patches, so the database is written
# ahead of it.
save_stage $::env(STAGE_DB)

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so both corners read the same
# SPEF.
set spef [file rootname $::env(STAGE_DB)].spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_corners 7_2_droute
