# ============================================================================
# ir_window_power.tcl
# Instance power of the top over one activity window
# ============================================================================

proc stop {message} {
    puts "IR POWER FAIL $message"
    exit 1
}

foreach name {IR_ODB IR_SPEF IR_TILE_LIB IR_VCD IR_SCOPE IR_PERIOD_NS IR_TILE_MW IR_MACRO_MW IR_POWER_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
}
foreach name {IR_PERIOD_NS IR_TILE_MW} {
    if {![string is double -strict $::env($name)] || $::env($name) <= 0} {
        stop "$name is not a positive number: $::env($name)"
    }
}
set platform /opt/orfs/flow/platforms/asap7

# ----------------------------------------------------------------------------
# Libraries at TT
# ----------------------------------------------------------------------------

set libs {}
foreach vt {RVT LVT SLVT} {
    lappend libs $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
    lappend libs $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
    lappend libs $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
    lappend libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
    lappend libs $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
}
lappend libs $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeregfile_32x46.lib $::env(IR_TILE_LIB)

foreach file [concat $libs [list $::env(IR_ODB) $::env(IR_SPEF) $::env(IR_VCD)]] {
    if {![file readable $file]} { stop "missing input $file" }
}

suppress_message STA 1212
suppress_message ORD 2056
foreach lib $libs { read_liberty $lib }

# ----------------------------------------------------------------------------
# Layout and parasitics
# ----------------------------------------------------------------------------

read_db $::env(IR_ODB)
if {[current_design] ne "oit_top"} { stop "database holds [current_design], not oit_top" }
read_spef $::env(IR_SPEF)

# ----------------------------------------------------------------------------
# Clocks and activity
# ----------------------------------------------------------------------------

set_cmd_units -time ns -capacitance pF
create_clock -name clk_core -period $::env(IR_PERIOD_NS) [get_ports clk_core]
create_clock -name clk_reg -period 4.0 [get_ports clk_reg]
set_clock_groups -asynchronous -group clk_core -group clk_reg
set_propagated_clock [all_clocks]

read_vcd -scope $::env(IR_SCOPE) $::env(IR_VCD)

# A scope that misses the dump annotates nothing and leaves every flop at
# the default activity, so the flop outputs are counted.
set flops 0
set flops_annotated 0
foreach inst [get_cells *] {
    if {![string match {*$_*_} [get_full_name $inst]]} continue
    set cell [get_lib_cells -quiet -of_objects $inst]
    if {$cell eq "" || [string match ICG* [get_name $cell]]} continue
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        incr flops
        incr flops_annotated [expr {[lindex [get_property $pin activity] 2] eq "vcd"}]
    }
}
if {$flops == 0} { stop "no flop output found" }
set flop_share [expr {100.0 * $flops_annotated / $flops}]
puts [format "IR ANNOTATED flop outputs %d of %d (%.1f%%)" $flops_annotated $flops $flop_share]
if {$flop_share < 90.0} { stop [format "only %.1f%% of flop outputs annotated from %s" $flop_share $::env(IR_SCOPE)] }

# ----------------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------------

# The tiles' view carries no power, so each tile takes the tile's own window
# figure, and each SRAM adds the specification's estimate to its view.
set estimate [dict create {*}$::env(IR_MACRO_MW)]
set scene [sta::cmd_scene]
set groups [dict create cells 0.0 tiles 0.0 views 0.0 estimates 0.0]
set counts [dict create tiles 0 macros 0]
set table [open $::env(IR_POWER_TABLE) w]
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    set watts [lindex [sta::instance_power $inst $scene] 3]
    if {$master eq "oit_tile"} {
        set watts [expr {1e-3 * $::env(IR_TILE_MW)}]
        dict incr counts tiles
        dict set groups tiles [expr {[dict get $groups tiles] + $watts}]
    } elseif {[dict exists $estimate $master]} {
        set extra [expr {1e-3 * [dict get $estimate $master]}]
        dict incr counts macros
        dict set groups views [expr {[dict get $groups views] + $watts}]
        dict set groups estimates [expr {[dict get $groups estimates] + $extra}]
        set watts [expr {$watts + $extra}]
    } else {
        dict set groups cells [expr {[dict get $groups cells] + $watts}]
    }
    # PSM finds an instance by its database name, which escapes the
    # brackets of a flattened hierarchy.
    if {$watts > 0} { puts $table "[[sta::sta_to_db_inst $inst] getName]\t[format %.6e $watts]" }
}
close $table
if {[dict get $counts tiles] != 8 || [dict get $counts macros] != 16} {
    stop "found [dict get $counts tiles] tiles and [dict get $counts macros] SRAMs, expected 8 and 16"
}
set total 0.0
dict for {group watts} $groups {
    puts [format "IR POWER %s_mw %.4f" $group [expr {1e3 * $watts}]]
    set total [expr {$total + $watts}]
}
puts [format "IR POWER total_mw %.4f" [expr {1e3 * $total}]]
puts "IR POWER DONE"
