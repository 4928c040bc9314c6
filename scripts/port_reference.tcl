# ============================================================================
# port_reference.tcl
# Reference registers of the top's port budgets, for flat timing
# ============================================================================

# The port budgets count from the register nearest the mean clock arrival
# (at_mean_arrival), and at the top the tiles are blocks, which the mean
# leaves out. In a flat session the tiles' flops are registers like any
# other and move the mean (414.6 against 423.1 ps in shift mode at SS on
# run 12's layout), so the flat session takes its reference from this one:
# the routed top with each tile's timing view, one mode at one corner, as
# sign-off times it. The flat session then names the same register.

source $::env(VARS_TCL)

set corner $::env(REFERENCE_CORNER)
set out    $::env(REFERENCE_FILE)
file delete -force $out

set tags [dict create slow {WC SS} fast {BC FF} typical {TC TT}]
lassign [dict get $tags $corner] orfs_corner lib_corner

# The RVT buffer is read for the SDC's port driver only.
set nldm $::env(PLATFORM_DIR)/lib/NLDM
foreach lib [concat $::env(${orfs_corner}_NLDM_LIB_FILES) \
               $nldm/asap7sc7p5t_INVBUF_RVT_${lib_corner}_nldm_220122.lib.gz \
               $::env(REFERENCE_MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(REFERENCE_ODB)
read_spef $::env(REFERENCE_SPEF)

set ::clock_tree_built 1
foreach sdc $::env(REFERENCE_SDC) {
  read_sdc $sdc
}

# A clock gate whose test enable is held at 1 passes no rising edge in
# OpenSTA, and the flops behind it would drop out of the mean, as they would
# drop out of timing. Sign-off times them. The pin is set to 0 at the gate,
# as in the flat session, before the reference is chosen again.
suppress_msg 1521
foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
  set pin [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
  if {[sta::pin_sim_logic_value $pin] eq "1"} {
    set_case_analysis 0 $pin
  }
}

# Each clock's reference register, chosen as the mode's SDC chooses it
set lines {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set words [at_mean_arrival $clock]
  if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
    utl::error FLW 40 "$clock: no reference register after the tree ($words)"
  }
  set pin  [get_full_name [lindex $words 3]]
  set mean [mean_clock_arrival $clock]
  lappend lines [list $clock $pin]
  puts [format "%-8s %-60s mean %.1f ps" $clock $pin $mean]
}
if {[llength $lines] == 0} {
  utl::error FLW 41 "no clock in [join $::env(REFERENCE_SDC)]"
}

set file [open $out w]
puts $file [join $lines \n]
close $file
