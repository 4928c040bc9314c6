# ============================================================================
# oit_tile_scan_off.sdc
# Scan enable held off in the tile's functional mode
# ============================================================================

# The flow reads the tile's SDC without this file, so that scan enable paths
# and the shift paths through SI stay timed and get hold repair.
set_case_analysis 0 [get_ports scan_en]
