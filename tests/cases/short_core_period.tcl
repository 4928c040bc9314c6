# ============================================================================
# short_core_period.tcl
# Deliberate test bug: clk_core period cut to 600 ps
# ============================================================================

# Rewrites the functional SDC of the top, which the func and bist modes
# read, so that flat timing must report a negative setup slack.
set sdc constraints/oit_top_func.sdc
set file [open $sdc]
set text [read $file]
close $file

if {![regsub -line {^set core_period 943$} $text {set core_period 600} text]} {
  error "$sdc: no core period of 943 ps"
}

set file [open $sdc w]
puts -nonewline $file $text
close $file
