# ============================================================================
# place_detail.tcl
# Placement repair, legalization and timing report
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

load_stage $::env(SPARES_ODB)
set_cell_choices
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence "unbuffer,sizeup,swap,buffer,vt_swap,clone,split"

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

connect_supplies
detailed_placement
optimize_mirroring
check_placement -verbose
check_stage 1

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set reports $::env(REPORT_DIR)
file mkdir $reports

report_design_area

set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
puts [format "SLVT cells %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay max -format end -group_path_count 200 > $reports/place_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

save_stage $::env(STAGE_DB)
