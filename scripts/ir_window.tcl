# ============================================================================
# ir_window.tcl
# Static IR drop of the top from an instance power table
# ============================================================================

proc stop {message} {
    puts "IR WINDOW FAIL $message"
    exit 1
}

foreach name {IR_ODB IR_POWER_TABLE IR_SCALE IR_SUPPLY IR_SOURCES_VDD IR_SOURCES_VSS IR_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
}
foreach name {IR_SCALE IR_SUPPLY} {
    if {![string is double -strict $::env($name)] || $::env($name) <= 0} {
        stop "$name is not a positive number: $::env($name)"
    }
}
set platform /opt/orfs/flow/platforms/asap7
set unit_lib $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
foreach file [list $::env(IR_ODB) $::env(IR_POWER_TABLE) $::env(IR_SOURCES_VDD) $::env(IR_SOURCES_VSS) \
                  $platform/setRC.tcl $unit_lib] {
    if {![file readable $file]} { stop "missing input $file" }
}

# ----------------------------------------------------------------------------
# Layout and layer resistance
# ----------------------------------------------------------------------------

# PSM adds the power that OpenSTA gives an instance to the power set for
# it, so the cells' libraries are not read here, or the table would count
# twice. The RVT buffers are read only for the units of the layer values,
# and the layout has no RVT cell, which is checked below.
read_liberty $unit_lib
read_db $::env(IR_ODB)
if {[[ord::get_db_block] getName] ne "oit_top"} { stop "database holds [[ord::get_db_block] getName], not oit_top" }
set scene [sta::cmd_scene]
foreach inst [get_cells *] {
    if {[lindex [sta::instance_power $inst $scene] 3] != 0} {
        stop "OpenSTA gives [get_full_name $inst] power of its own"
    }
}

# The platform gives M8 and M9 no resistance, so they take the values of
# the extraction rules, as in the flow.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ----------------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set scale $::env(IR_SCALE)
set total 0.0
set count 0
set table [open $::env(IR_POWER_TABLE)]
while {[gets $table line] >= 0} {
    set fields [split $line \t]
    lassign $fields name watts
    if {[llength $fields] != 2 || ![string is double -strict $watts] || $watts < 0} {
        stop "unparsed line in $::env(IR_POWER_TABLE): $line"
    }
    if {[$block findInst $name] eq "NULL"} { stop "no instance $name in the database" }
    set_pdnsim_inst_power -inst $name -power [expr {$scale * $watts}]
    set total [expr {$total + $scale * $watts}]
    incr count
}
close $table
if {$count == 0} { stop "no instance power in $::env(IR_POWER_TABLE)" }
puts [format "IR GIVEN instances %d total_mw %.4f" $count [expr {1e3 * $total}]]

# ----------------------------------------------------------------------------
# Solve per rail
# ----------------------------------------------------------------------------

set out $::env(IR_OUT)
file mkdir $out
foreach {net voltage} [list VDD $::env(IR_SUPPLY) VSS 0.0] {
    set_pdnsim_net_voltage -net $net -voltage $voltage
    utl::teeStringBegin
    analyze_power_grid -net $net -vsrc $::env(IR_SOURCES_$net) -voltage_file $out/$net.voltage.csv \
        -error_file $out/$net.errors.txt
    set report [utl::teeStringEnd]
    if {![regexp {Total power\s*:\s*(\S+) W} $report -> solved]} { stop "$net: no IR report" }
    puts [format "IR SOLVED %s total_mw %.4f" $net [expr {1e3 * $solved}]]
}
puts "IR WINDOW DONE"
