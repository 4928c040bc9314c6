# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by location
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

load_stage $::env(GLOBAL_ODB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Flops are taken in a serpentine over horizontal bands of the core, so each
# link is short, and the list is cut into equal chains in port order.
# SCAN_DOMAINS lists, per clock, its first scan port and chain count.
set band [ord::microns_to_dbu $::env(SCAN_BAND)]
set buffer_master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]

# Every scan port gets its own buffer beside its pin, as buffer_ports gave
# the other ports before the chains existed.
proc buffer_port {bterm input_net output_net name} {
  global block buffer_master
  set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  set pin  [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# A synchronizer's first stage is stitched right ahead of the flop that it
# feeds, its own second stage, so that its output reaches no other flop and
# no chain ends on it. SCAN_FIRST_STAGES names them by pattern.
proc fed_flops {inst depth} {
  set flops {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set next [$load getInst]
      if {[[$next getMaster] isSequential]} {
        lappend flops $next
      } elseif {$depth > 0} {
        lappend flops {*}[fed_flops $next [expr {$depth - 1}]]
      }
    }
  }
  return [lsort -unique $flops]
}

set second_stages [dict create]
foreach pattern [env_list SCAN_FIRST_STAGES] {
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set loads [fed_flops $inst 2]
    if {[llength $loads] != 1} {
      utl::error FLW 21 "[$inst getName] feeds [llength $loads] flops, not one second stage"
    }
    dict set second_stages [[lindex $loads 0] getName] $inst
    puts "Synchronizer [$inst getName] stitched ahead of [[lindex $loads 0] getName]"
  }
}

foreach {clock first_chain chains} $::env(SCAN_DOMAINS) {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      set row [expr {$y / $band}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend flops [list $row $key $inst]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set flops [lsort -integer -index 0 $flops]

  set first_stages [dict values $second_stages]
  set order {}
  foreach flop $flops {
    set inst [lindex $flop 2]
    if {$inst in $first_stages} {
      continue
    }
    if {[dict exists $second_stages [$inst getName]]} {
      lappend order [list [dict get $second_stages [$inst getName]] $inst]
    } else {
      lappend order [list $inst]
    }
  }

  # Chains are cut only between such pairs, so one may hold a flop more.
  set count [llength $flops]
  set length [expr {($count + $chains - 1) / $chains}]
  set chain_links [lrepeat $chains {}]
  set position 0
  foreach group $order {
    set chain [expr {$position / $length}]
    lset chain_links $chain [concat [lindex $chain_links $chain] $group]
    incr position [llength $group]
  }
  puts "Clock $clock: $count scan flops in $chains chains of at most $length"

  for {set chain 0} {$chain < $chains} {incr chain} {
    set port  [expr {$first_chain + $chain}]
    set links [lindex $chain_links $chain]
    puts "  chain $port: [llength $links] flops"

    # Chain head
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$port\]"]
      $scan_in connect $net
    }
    set buffered [odb::dbNet_create $block scan_in_${port}_buffered]
    buffer_port $scan_in $net $buffered scan_in_$port
    set net $buffered

    foreach inst $links {
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
        $output connect $net
      }
    }

    # Chain tail, replacing the RTL's tie and its port buffer
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    set dead_net [$scan_out getNet]
    $scan_out disconnect
    while {$dead_net ne "NULL" && [llength [$dead_net getBTerms]] == 0 && [llength [$dead_net getITerms]] == 1} {
      set driver [[lindex [$dead_net getITerms] 0] getInst]
      set input [$driver findITerm A]
      set next [expr {$input ne "NULL" ? [$input getNet] : "NULL"}]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $dead_net
      set dead_net $next
    }
    set port_net [odb::dbNet_create $block scan_out_$port]
    $scan_out connect $port_net
    buffer_port $scan_out $net $port_net scan_out_$port
  }
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

connect_supplies

# The SI pins stay open from the swap until here, so this is the first stage
# at which every endpoint can be constrained.
check_stage

save_stage $::env(STAGE_DB)
