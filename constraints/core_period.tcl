# ============================================================================
# core_period.tcl
# Core clock period of the speed grade
# ============================================================================

# In ps. Read by every SDC of clk_core, synthesis, the design files, the
# delayed BIST and the period fault, each from the project's root.
set core_period 870
