# ============================================================================
# leakage_slvt_unread.tcl
# Deliberate bad input: level settings without the SLVT libraries
# ============================================================================

# Stands in for a level's vars.tcl, named by LEAKAGE_BASE_VARS, with the
# SLVT libraries taken out of both corners, so the leakage report must stop
# on the SLVT cells, which then have no view.
source $::env(LEAKAGE_BASE_VARS)
foreach name {TC_NLDM_LIB_FILES WC_NLDM_LIB_FILES} {
  set ::env($name) [lsearch -all -inline -not -glob $::env($name) *_SLVT_*]
}
