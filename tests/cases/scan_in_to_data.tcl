# ============================================================================
# scan_in_to_data.tcl
# Deliberate test bug: a scan input reaches a D pin
# ============================================================================

# The first scan flop of the tile takes its D input from the buffered
# scan_in[0], which the functional modes would then have to time.
set source build/oit_tile/stages/8_final.odb
read_db $source
set block [ord::get_db_block]

set buffer [[lindex [[[$block findBTerm {scan_in[0]}] getNet] getITerms] 0] getInst]
set scan_net [[$buffer findITerm Y] getNet]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![[[$inst findITerm D] getNet] isDoNotTouch]} {
    set data [$inst findITerm D]
    $data disconnect
    $data connect $scan_net
    puts "[$inst getName]/D now on [$scan_net getName]"
    break
  }
}

# The damaged database replaces the built one, as in a copy of the
# project that a fault run makes.
write_db $source
