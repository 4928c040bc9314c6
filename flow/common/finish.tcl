# ============================================================================
# finish.tcl
# Fill, final database, DEF and timing
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]

load_corners $::env(ROUTE_ODB)

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement -verbose
connect_supplies
check_stage 1

save_stage $::env(STAGE_DB)

write_def [file rootname $::env(STAGE_DB)].def

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

set spef [file rootname $::env(STAGE_DB)].spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_design_area
report_corners 8_final
