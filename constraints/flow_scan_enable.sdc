# ============================================================================
# flow_scan_enable.sdc
# Scan enable setup relief for the flow only
# ============================================================================

# The flow times one mode with scan_en left free, so that the shift paths get
# hold repair. scan_en is held constant in func and bist and switches only at
# the 10 ns shift period, where sign-off times it in the shift mode, so its
# setup at the functional period is not a real path. Sign-off never reads
# this file.
set_false_path -setup -from [get_ports scan_en]
