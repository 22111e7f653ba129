# ==============================================================================
# break_structure.tcl
# Faulty copy with a bypassed clamp and a misplaced supply
# ==============================================================================

read_db $::env(IN_DB)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Clamp bypass
# ------------------------------------------------------------------------------

# The loads of one echo clamp take the canceller's net directly.
set clamp [$block findInst u_iso_echo._80_]
if {$clamp eq "NULL"} {
  error "no clamp u_iso_echo._80_ to bypass"
}
set source_net ""
set clamped_net ""
foreach iterm [$clamp getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$mterm getIoType] eq "OUTPUT"} {
    set clamped_net [$iterm getNet]
  } elseif {[[$iterm getNet] getName] ne "pwr_iso_en"} {
    set source_net [$iterm getNet]
  }
}
foreach iterm [$clamped_net getITerms] {
  if {[$iterm getInst] ne $clamp} {
    $iterm disconnect
    $iterm connect $source_net
    puts "bypassed: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] now on [$source_net getName]"
  }
}

# ------------------------------------------------------------------------------
# Cell on the wrong supply
# ------------------------------------------------------------------------------

set victim [lindex [[$block findGroup VDD_SW] getInsts] 0]
set vdd    [$block findNet VDD]
foreach iterm [$victim getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "POWER"} {
    $iterm disconnect
    $iterm connect $vdd
    puts "moved to VDD: [$victim getName]/[[$iterm getMTerm] getName]"
  }
}

write_db $::env(OUT_DB)
