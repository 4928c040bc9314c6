# ============================================================================
# scan_swap.tcl
# Replace plain flops by their mux-D scan twins
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

load_stage $::env(PDN_ODB)
set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# DFFHQNxN becomes SDFHxN of the same drive and Vt, which has the same CLK, D
# and QN pins. SI stays open until the chains are stitched after global
# placement. Asynchronous-reset flops have no scan twin and stay as they are.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 20 "no scan twin for $master_name"
  }

  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master ${name}_scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

set plain {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
puts "Swapped $swapped flops to scan flops, [llength $plain] plain flops left"
foreach name $plain {
  puts "  plain flop $name"
}

connect_supplies

save_stage $::env(STAGE_DB)
