# ============================================================================
# oit_top_bist.sdc
# BIST select held for the bist mode
# ============================================================================

# Read after oit_top_func.sdc and test_off.sdc. The control register that
# selects the BIST multiplexers ahead of every macro is held at 1 (its flop
# drives QN), so this mode times the march paths into the macros alone.
set_case_analysis 0 [get_pins {u_control/bist$*/QN}]
