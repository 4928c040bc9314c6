# ============================================================================
# sdf_write.tcl
# Extracted delays of the top with every tile
# ============================================================================

source $::env(VARS_TCL)

set tags [dict create slow {WC SS} fast {BC FF} typical {TC TT}]
lassign [dict get $tags $::env(SDF_CORNER)] orfs_corner lib_corner
set errors {}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

# The RVT buffer is read for the SDC's port driver only.
set nldm $::env(PLATFORM_DIR)/lib/NLDM
foreach lib [concat $::env(${orfs_corner}_NLDM_LIB_FILES) \
               $nldm/asap7sc7p5t_INVBUF_RVT_${lib_corner}_nldm_220122.lib.gz \
               $::env(SDF_MACRO_LIBS)] {
  read_liberty $lib
}

foreach netlist $::env(SDF_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(SDF_TOP)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

read_spef $::env(SDF_SPEF)

set linked 0
foreach block [get_cells -quiet -hierarchical -filter "ref_name == $::env(SDF_BLOCK)"] {
  if {[get_property $block is_hierarchical]} {
    read_spef -path [get_full_name $block] $::env(SDF_BLOCK_SPEF)
    incr linked
  }
}
if {$linked != $::env(SDF_BLOCK_COUNT)} {
  lappend errors "$linked of $::env(SDF_BLOCK_COUNT) $::env(SDF_BLOCK) instances linked to gates"
}

# ----------------------------------------------------------------------------
# Constraints and delays
# ----------------------------------------------------------------------------

# The clocks are propagated, so the tree's buffers and wires carry their
# own delays into the file.
set ::clock_tree_built 1
foreach sdc $::env(SDF_SDC) {
  read_sdc $sdc
}

# Icarus reads each value in the time unit of its cell module and ignores
# the file's TIMESCALE, so the timed models are compiled in ps to match.
write_sdf -divider / -digits 4 -no_timestamp -no_version $::env(SDF_OUT).new

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set file [open $::env(SDF_OUT).new]
set text [read $file]
close $file
set cells [regexp -all {\(CELL\s} $text]
set paths [regexp -all {\(IOPATH\s} $text]
set wires [regexp -all {\(INTERCONNECT\s} $text]
if {![regexp {\(TIMESCALE 1\s*ps\)} $text]} {
  lappend errors "the file is not written in ps"
}
if {$paths == 0 || $wires == 0} {
  lappend errors "$paths cell paths and $wires interconnect delays"
}

if {[llength $errors] > 0} {
  puts "SDF WRITE FAIL: [join $errors {, }]"
  exit 1
}
file rename -force $::env(SDF_OUT).new $::env(SDF_OUT)
puts "SDF WRITE PASS: $cells cells, $paths cell paths, $wires interconnect delays at $::env(SDF_CORNER)"
