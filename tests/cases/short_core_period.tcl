# ============================================================================
# short_core_period.tcl
# Deliberate test bug: clk_core period cut to 600 ps
# ============================================================================

# Rewrites the period file, which the func and bist modes read, so that flat
# timing must report a negative setup slack.
set path constraints/core_period.tcl
set file [open $path]
set text [read $file]
close $file

if {![regsub -line {^set core_period \d+$} $text {set core_period 600} text]} {
  error "$path: no core period"
}

set file [open $path w]
puts -nonewline $file $text
close $file
