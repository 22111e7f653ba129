# ==============================================================================
# break_placed.tcl
# Faulty copy of the placed design for the placed check
# ==============================================================================

source [file dirname [info script]]/common.tcl
read_checkpoint $::env(IN_DB)

set block [ord::get_db_block]

# An LLR SRAM turned upright
foreach inst [$block getInsts] {
  if {[$inst isBlock] && [string match u_llr_buffer.* [$inst getName]] && [$inst getOrient] eq "MX"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    break
  }
}

# A demapper cell moved into an SRAM keep-out
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set keep_out [$inst getBBox]
    break
  }
}
foreach inst [$block getInsts] {
  if {![$inst isBlock] && [string match u_demapper.* [$inst getName]]} {
    $inst setLocation [expr {[$keep_out xMax] + [to_dbu 5.0]}] [$keep_out yMin]
    break
  }
}

# A demapper input pin moved to the north edge
set die [$block getDieArea]
place_pin -pin_name dem_sym_valid -layer Metal3 -pin_size {0.3 0.3} -force_to_die_boundary \
  -location [list [expr {[to_microns [$die xMax]] / 2}] [to_microns [$die yMax]]]

# A chain cut: one scan flip-flop shifts from its own output
foreach inst [$block getInsts] {
  set scd [$inst findITerm SCD]
  if {$scd ne "NULL" && [string match u_demapper.* [$inst getName]]} {
    $scd disconnect
    $scd connect [[$inst findITerm Q] getNet]
    break
  }
}

write_db $out_dir/place_faulty.odb
