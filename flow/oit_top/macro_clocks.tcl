# ============================================================================
# macro_clocks.tcl
# SRAM and tile clock pins around the tree
# ============================================================================

# The clock port that drives a net through buffers alone, or nothing.
proc tree_root {net} {
  while 1 {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
}

# The tree builder would put the SRAMs on the tiles' macro tree and clock
# them well ahead of the flops that feed them, so their clock pins are moved
# before the tree. CTS_MEMORY_CLOCK_PINS lists them as MASTER/PIN.
proc detach_memory_clocks {} {
  global memory_pins
  set memory_pins {}
  foreach entry [env_list CTS_MEMORY_CLOCK_PINS] {
    lassign [split $entry /] master pin
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] ne $master} {
        continue
      }
      set iterm [$inst findITerm $pin]
      set root [tree_root [$iterm getNet]]
      if {$root eq ""} {
        utl::error FLW 51 "[$inst getName]/$pin is not on an ungated clock"
      }
      lappend memory_pins [list $iterm $root]
      $iterm disconnect
    }
  }
  puts "Memory clock pins taken off the tree: [llength $memory_pins]"
}

# The ungated register leaves lie far from most memories, and a subtree of
# their own came out with chains of repair buffers. So each memory is
# clocked from the input of its own lane's clock gates (the first level of
# its instance name) through CTS_MEMORY_STAGES buffers. The first stands by
# the gates, so the gates' clock slew stays that of the tree, and the last
# by the memory's clock pins. That puts the memories a little ahead of the
# lane's flops, inside the window that their 50 ps hold and 218 ps
# clock-to-output leave.
proc attach_memory_clocks {clock_buffer} {
  global memory_pins
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $clock_buffer]
  set stages $::env(CTS_MEMORY_STAGES)

  set memories [dict create]
  foreach entry $memory_pins {
    dict lappend memories [[lindex $entry 0] getInst] $entry
  }

  dict for {memory entries} $memories {
    set root   [lindex $entries 0 1]
    set prefix [lindex [split [$memory getName] /] 0]
    set gate   ""
    foreach inst [$block getInsts] {
      if {[string match ICG* [[$inst getMaster] getName]] && [string first $prefix/ [$inst getName]] == 0} {
        set gate $inst
        break
      }
    }
    if {$gate eq "" || [tree_root [[$gate findITerm CLK] getNet]] ne $root} {
      utl::error FLW 52 "no clock gate on $root beside [$memory getName]"
    }

    set pin [[lindex $entries 0 0] getBBox]
    lassign [$gate getLocation] gate_x gate_y
    set net [[$gate findITerm CLK] getNet]
    set name [string map {\\ "" [ _ ] _ . _ / _} [$memory getName]]
    for {set stage 0} {$stage < $stages} {incr stage} {
      set buffer [odb::dbInst_create $block $master clkbuf_memory_${name}_$stage]
      set output [odb::dbNet_create $block clknet_memory_${name}_$stage]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      if {$stage == 0} {
        $buffer setLocation $gate_x $gate_y
      } else {
        $buffer setLocation [$pin xMin] [$pin yMin]
      }
      $buffer setPlacementStatus PLACED
      set net $output
    }
    foreach entry $entries {
      [lindex $entry 0] connect $net
    }
    puts "[llength $entries] clock pins of [$memory getName] on [$net getName]"
  }
}

# The tree builder clusters tiles and clock gates into leaves up to 180 um
# across, which drove a tile in each column from the spine, and then the
# lanes' clock gates, at 85 ps of slew at the slow corner. Each pin named in
# CTS_BLOCK_CLOCK_PINS (MASTER/PIN) gets a buffer of its own beside it. The
# buffer's delay also brings the tiles' flops closer to the top's, since the
# views' insertion delay left them about 30 ps early.
proc buffer_block_clocks {clock_buffer} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $clock_buffer]
  foreach entry [env_list CTS_BLOCK_CLOCK_PINS] {
    lassign [split $entry /] block_master pin
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $block_master} {
        continue
      }
      set iterm [$inst findITerm $pin]
      set net   [$iterm getNet]
      set name  [string map {\\ "" [ _ ] _ . _ / _} [$inst getName]]
      set buffer [odb::dbInst_create $block $master clkbuf_block_$name]
      set output [odb::dbNet_create $block clknet_block_$name]
      $output setSigType CLOCK
      $iterm disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $iterm connect $output
      set box [$iterm getBBox]
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
      puts "[$inst getName]/$pin behind [$buffer getName]"
    }
  }
}
