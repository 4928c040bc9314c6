# ============================================================================
# handoff.tcl
# Block views for integration, one corner a session
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] input_checks.tcl]

set corner  $::env(HANDOFF_CORNER)
set views   $::env(HANDOFF_DIR)
set name    $::env(DESIGN_NAME)
set tags    [dict create slow {WC SS} fast {BC FF} typical {TC TT}]
lassign [dict get $tags $corner] orfs_corner lib_corner
file mkdir $views

# ----------------------------------------------------------------------------
# Libraries and layout
# ----------------------------------------------------------------------------

# One corner a session: with several loaded, every view gets the slow
# corner's clock-to-output.
source $::env(PLATFORM_TCL)
set memories [lsearch -all -inline -not -glob [env_list ADDITIONAL_LIBS] *INVBUF*]
foreach lib [concat $::env(${orfs_corner}_NLDM_LIB_FILES) \
    $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${lib_corner}_nldm_220122.lib.gz \
    $memories [env_list HANDOFF_BLOCK_LIBS]] {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

set ::clock_tree_built 1
read_spef $::env(HANDOFF_SPEF)

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------

# With HANDOFF_MODE set, the session writes that mode's SDC files back as
# one flat file, with the tree's latencies in place of the outside clock
# arrivals, and nothing else.
if {[info exists ::env(HANDOFF_MODE)]} {
  foreach sdc $::env(HANDOFF_SDC) {
    read_sdc $sdc
  }
  write_sdc -digits 3 $views/${name}_$::env(HANDOFF_MODE).sdc
  exit
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

set ::handoff_views 1
foreach sdc $::env(HANDOFF_SDC) {
  read_sdc $sdc
}
write_timing_model -library_name ${name}_$corner $views/${name}_$corner.lib

# The data inputs get no slew limit, because the port budgets (Feijoa-OIT
# Integration Notes, section 6.1) give the chip a driver and a load but no
# slew.
write_input_checks $views/${name}_$corner.lib

# ----------------------------------------------------------------------------
# Layout views
# ----------------------------------------------------------------------------

if {$corner eq "typical"} {
  write_abstract_lef $views/$name.lef
  write_verilog $views/$name.v
  file copy -force $::env(HANDOFF_SPEF) $views/$name.spef
}
