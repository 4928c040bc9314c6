# ============================================================================
# place_global.tcl
# Port buffers and timing-driven global placement
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

load_stage $::env(SCAN_ODB)
set_cell_choices

buffer_ports

global_placement \
  -density $::env(PLACE_DENSITY) \
  -timing_driven \
  -routability_driven

# Port buffers and the placer's own repair buffers join the supply nets
connect_supplies

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage $::env(STAGE_DB)
