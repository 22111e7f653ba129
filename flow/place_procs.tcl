# ==============================================================================
# place_procs.tcl
# Supplies and groups of cells that repair inserts
# ==============================================================================

# ------------------------------------------------------------------------------
# Supplies of inserted cells
# ------------------------------------------------------------------------------

# A cell that a repair step adds takes the supply of the band it lands in.
proc connect_band_supplies {} {
  set block  [ord::get_db_block]
  set region [lindex [[$block findRegion VDD_SW] getBoundaries] 0]
  set vdd    [$block findNet VDD]
  set vdd_sw [$block findNet VDD_SW]
  set vss    [$block findNet VSS]
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      continue
    }
    set box      [$inst getBBox]
    set inside   [expr {[$box yMin] >= [$region yMin] && [$box yMax] <= [$region yMax]}]
    set power    [expr {$inside ? $vdd_sw : $vdd}]
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type eq "POWER" && [$iterm getNet] ne $power} {
        $iterm connect $power
      } elseif {$type eq "GROUND" && [$iterm getNet] ne $vss} {
        $iterm connect $vss
      }
    }
  }
}

# Cells of the group that repair left outside the region are moved into its
# lower rows, spread over 40 rows so that a chain of repeaters on one
# vertical wire does not land on one spot. Detailed placement legalizes them.
proc move_into_region {} {
  set block  [ord::get_db_block]
  set region [lindex [[$block findRegion VDD_SW] getBoundaries] 0]
  set group  [$block findGroup VDD_SW]
  set row    [[lindex [$block getRows] 0] getBBox]
  set height [expr {[$row yMax] - [$row yMin]}]
  set moved  0
  foreach inst [$group getInsts] {
    lassign [$inst getLocation] x y
    if {$y < [$region yMin] || $y + [[$inst getMaster] getHeight] > [$region yMax]} {
      $inst setLocation $x [expr {[$region yMin] + ([$inst getId] % 40) * $height}]
      incr moved
    }
  }
  puts "Cells moved into VDD_SW: $moved"
}

# A buffer or inverter that repair adds on a net driven from the region joins
# the region's group, so that no net of the canceller leaves the region
# unclamped. Every other gate that the region drives is a clamp on VDD.
proc group_inserted_cells {} {
  set block [ord::get_db_block]
  set group [$block findGroup VDD_SW]
  set added 1
  set total 0
  while {$added > 0} {
    set added 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {[$inst isBlock] || [$inst getGroup] ne "NULL" || ![regexp {^sg13g2_(buf|inv)_} $master]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach driver [[$iterm getNet] getITerms] {
          if {[$driver isOutputSignal] && [[$driver getInst] getGroup] eq $group} {
            $group addInst $inst
            incr added
            break
          }
        }
        if {[$inst getGroup] ne "NULL"} {
          break
        }
      }
    }
    incr total $added
  }
  puts "Inserted cells joined to VDD_SW: $total"
  move_into_region
}

