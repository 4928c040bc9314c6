# ============================================================================
# test_off.sdc
# Test pins held off in functional modes
# ============================================================================

# The flow reads the mode's SDC without this file, so that scan enable paths
# and the shift paths through SI stay timed and get hold repair.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
