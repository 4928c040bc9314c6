# ============================================================================
# power_workload.tcl
# Power of a final layout from an activity dump
# ============================================================================

proc stop {message} {
    puts "POWER FAIL $message"
    exit 1
}

set listing [expr {[info exists ::env(POWER_LIST)] && $::env(POWER_LIST) ne ""}]
set needed {POWER_DESIGN POWER_ODB}
if {!$listing} { lappend needed POWER_SPEF POWER_VCD POWER_SCOPE POWER_MIN_FLOPS POWER_MIN_PINS POWER_PERIOD_NS }
foreach name $needed {
    if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
}
set design   $::env(POWER_DESIGN)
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
if {$design eq "oit_top"} {
    lappend libs $platform/lib/NLDM/fakeram_256x64.lib
    lappend libs $platform/lib/NLDM/fakeregfile_32x46.lib
    if {![info exists ::env(POWER_TILE_LIB)]} { stop "POWER_TILE_LIB is not set for the top" }
    lappend libs $::env(POWER_TILE_LIB)
}

set inputs [concat $libs [list $::env(POWER_ODB)]]
if {!$listing} { lappend inputs $::env(POWER_SPEF) $::env(POWER_VCD) }
foreach file $inputs {
    if {![file readable $file]} { stop "missing input $file" }
}

suppress_message STA 1212
suppress_message ORD 2056
foreach lib $libs { read_liberty $lib }

# ----------------------------------------------------------------------------
# Layout and parasitics
# ----------------------------------------------------------------------------

read_db $::env(POWER_ODB)
if {[current_design] ne $design} {
    stop "database holds [current_design], not $design"
}

# An open pin (a spare cell's output) gives NULL and not an empty list.
proc net_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    return [expr {$net in {"" NULL} ? "" : [get_full_name $net]}]
}

# Ports and cell pins by name with their nets, for the translation of a
# dump. A port's net carries its name. A flop is marked with its output pin,
# since an RTL dump knows it by its register.
if {$listing} {
    set out [open $::env(POWER_LIST) w]
    foreach port [get_ports *] { puts $out "port\t[get_full_name $port]\t[get_full_name $port]" }
    foreach inst [get_cells *] {
        set cell [get_lib_cells -quiet -of_objects $inst]
        if {$cell eq ""} continue
        set flop [expr {[string match {*$_*_} [get_full_name $inst]] && ![string match ICG* [get_name $cell]]}]
        foreach pin [get_pins -quiet -of_objects $inst] {
            set direction [get_property $pin direction]
            if {$direction ni {input output}} continue
            set kind [expr {$flop && $direction eq "output" ? "flop" : "pin"}]
            puts $out "$kind\t[get_full_name $inst]\t[get_property $pin lib_pin_name]\t[net_of $pin]"
        }
    }
    close $out
    puts "POWER LISTED"
    exit 0
}

read_spef $::env(POWER_SPEF)

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period $::env(POWER_PERIOD_NS)
if {![string is double -strict $core_period] || $core_period <= 0} {
    stop "POWER_PERIOD_NS is not a period in ns: $core_period"
}
set_cmd_units -time ns -capacitance pF
create_clock -name clk_core -period $core_period [get_ports clk_core]
if {$design eq "oit_top"} {
    create_clock -name clk_reg -period 4.0 [get_ports clk_reg]
    set_clock_groups -asynchronous -group clk_core -group clk_reg
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

# An empty scope or a scope that is not in the dump annotates nothing, so
# the count below is what tells a good dump from a bad one.
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

set pins 0
set annotated 0
set clocked 0
set flops 0
set flops_annotated 0
set ports_annotated 0
foreach port [get_ports *] {
    if {[lindex [get_property $port activity] 2] eq "vcd"} { incr ports_annotated }
}
set left ""
if {[info exists ::env(POWER_UNANNOTATED)] && $::env(POWER_UNANNOTATED) ne ""} {
    set left [open $::env(POWER_UNANNOTATED) w]
}
# Flops are the cells that synthesis named after a register ($_DFF_P_ and
# the like). Spare flops carry no such name and are left out.
foreach inst [get_cells *] {
    set cell [get_lib_cells -quiet -of_objects $inst]
    if {$cell eq ""} continue
    set sequential [expr {[string match {*$_*_} [get_full_name $inst]] && ![string match ICG* [get_name $cell]]}]
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[get_property $pin direction] ni {input output}} continue
        if {[net_of $pin] eq ""} continue
        set origin [lindex [get_property $pin activity] 2]
        set from_dump [expr {$origin eq "vcd"}]
        if {$origin ni {vcd clock} && $left ne ""} { puts $left "[get_full_name $pin]\t[net_of $pin]" }
        incr pins
        incr annotated $from_dump
        incr clocked [expr {$origin eq "clock"}]
        if {$sequential && [get_property $pin direction] eq "output"} {
            incr flops
            incr flops_annotated $from_dump
        }
    }
}
if {$left ne ""} { close $left }
if {$pins == 0 || $flops == 0} { stop "no connected cell pin or flop output found" }

# OpenSTA gives the clock network the activity of its clock whatever the
# dump says, so those pins count as annotated but are shown apart.
set pin_share [expr {100.0 * ($annotated + $clocked) / $pins}]
set flop_share [expr {100.0 * $flops_annotated / $flops}]
puts [format "ANNOTATED pins %d of %d (%.2f%%: %d from the dump, %d clock network), flop outputs %d of %d (%.1f%%), ports %d of %d" \
          [expr {$annotated + $clocked}] $pins $pin_share $annotated $clocked \
          $flops_annotated $flops $flop_share $ports_annotated [llength [get_ports *]]]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

report_power -digits 4

set total [sta::design_power [sta::cmd_scene]]
puts [format "POWER total_mw %.4f internal_mw %.4f switching_mw %.4f leakage_mw %.4f" \
          [expr {1e3 * [lindex $total 3]}] [expr {1e3 * [lindex $total 0]}] \
          [expr {1e3 * [lindex $total 1]}] [expr {1e3 * [lindex $total 2]}]]

if {$design eq "oit_top"} {
    foreach master {fakeram_256x64 fakeregfile_32x46 oit_tile} {
        set sum 0.0
        set count 0
        foreach inst [get_cells -hierarchical -filter "ref_name == $master"] {
            set sum [expr {$sum + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
            incr count
        }
        puts [format "POWER macro %s count %d total_mw %.4f" $master $count [expr {1e3 * $sum}]]
    }
}

# Checked after the report, so a failing run still shows its figures
if {$flop_share < $::env(POWER_MIN_FLOPS)} {
    stop [format "only %.1f%% of flop outputs annotated from scope %s (at least %s%% needed)" \
              $flop_share $::env(POWER_SCOPE) $::env(POWER_MIN_FLOPS)]
}
if {$pin_share < $::env(POWER_MIN_PINS)} {
    stop [format "only %.2f%% of cell pins annotated from scope %s (at least %s%% needed)" \
              $pin_share $::env(POWER_SCOPE) $::env(POWER_MIN_PINS)]
}
puts "POWER PASS"
