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

# Global placement leaves a few always-on cells inside the exclusive region,
# some deeper than detailed placement searches. They move to the rows just
# below it at their own x, spread over 10 rows.
proc move_out_of_region {} {
  set block  [ord::get_db_block]
  set region [lindex [[$block findRegion VDD_SW] getBoundaries] 0]
  set row    [[lindex [$block getRows] 0] getBBox]
  set height [expr {[$row yMax] - [$row yMin]}]
  set moved  0
  foreach inst [$block getInsts] {
    if {[$inst isBlock] || [$inst getGroup] ne "NULL" || ![$inst isPlaced] || [$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$y + [[$inst getMaster] getHeight] > [$region yMin]} {
      $inst setLocation $x [expr {[$region yMin] - (1 + [$inst getId] % 10) * $height}]
      incr moved
    }
  }
  puts "Cells moved out of VDD_SW: $moved"
}

# A buffer, inverter or hold delay cell that repair adds joins the region's group when its
# net is driven from the region, so that no net of the canceller leaves the
# region unclamped (every other gate that the region drives is a clamp on
# VDD), or when every load of its output lies in the group: such a buffer is
# an input of the switched domain and needs no clamp. Repeated until no more
# join, so that whole buffer trees follow their loads.
proc in_group_driver {inst group} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [[$driver getInst] getGroup] eq $group} {
        return 1
      }
    }
  }
  return 0
}
proc loads_in_group {inst group} {
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        if {[[$load getInst] getGroup] ne $group} {
          return 0
        }
        incr loads
      }
    }
  }
  return [expr {$loads > 0}]
}
proc group_inserted_cells {} {
  set block [ord::get_db_block]
  set group [$block findGroup VDD_SW]
  set added 1
  set total 0
  set by_load 0
  while {$added > 0} {
    set added 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {[$inst isBlock] || [$inst getGroup] ne "NULL" || ![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        continue
      }
      if {[in_group_driver $inst $group]} {
        $group addInst $inst
        incr added
      } elseif {[loads_in_group $inst $group]} {
        $group addInst $inst
        incr added
        incr by_load
      }
    }
    incr total $added
  }
  puts "Inserted cells joined to VDD_SW: $total ($by_load by their loads)"
  move_into_region
  move_out_of_region
}


# Each clamp (an always-on gate with an input driven from the region) moves
# to the row below the region at its driver's x, so that the switched net
# into its gate stays short and the long wire, if any, hangs on the clamp's
# always-on output. In r25 the scan-output clamps sat beside their port,
# 570 um below the region, and one clamp input broke the Metal4 antenna
# ratio (215.6 against 200) with a diode that the region's rows kept away
# from the gate.
proc clamps_beside_region {} {
  set block  [ord::get_db_block]
  set region [lindex [[$block findRegion VDD_SW] getBoundaries] 0]
  set group  [$block findGroup VDD_SW]
  set row    [[lindex [$block getRows] 0] getBBox]
  set height [expr {[$row yMax] - [$row yMin]}]
  set moved  0
  foreach inst [$block getInsts] {
    if {[$inst isBlock] || [$inst getGroup] ne "NULL" || ![$inst isPlaced] || [$inst isFixed]} {
      continue
    }
    set driver_x ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [[$driver getInst] getGroup] eq $group} {
          set driver_x [lindex [[$driver getInst] getLocation] 0]
        }
      }
    }
    if {$driver_x eq ""} {
      continue
    }
    $inst setLocation $driver_x [expr {[$region yMin] - $height}]
    incr moved
  }
  puts "Clamps moved beside VDD_SW: $moved"
  if {$moved == 0} {
    error "no clamp found on a net from the VDD_SW region"
  }
}

# ------------------------------------------------------------------------------
# Legalization by band
# ------------------------------------------------------------------------------

# Detailed placement in two passes, the always-on cells below the region and
# then the switched cells inside it, each with the other band held. The
# placer's annealing of group members takes 15 minutes a call at this size,
# so the group is taken apart for the passes and rebuilt after them.
proc legalize_bands {args} {
  set block   [ord::get_db_block]
  set region  [$block findRegion VDD_SW]
  set box     [lindex [$region getBoundaries] 0]
  set core    [$block getCoreArea]
  set group   [$block findGroup VDD_SW]
  set members [$group getInsts]
  array unset in_group
  foreach inst $members {
    set in_group([$inst getId]) 1
  }
  set others {}
  foreach inst [$block getInsts] {
    if {![info exists in_group([$inst getId])] && [$inst getPlacementStatus] eq "PLACED"} {
      lappend others $inst
    }
  }
  set movable {}
  foreach inst $members {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend movable $inst
    }
  }
  odb::dbGroup_destroy $group

  foreach {held moved lly ury} [list $movable $others [$box yMin] [$core yMax] $others $movable [$core yMin] [$box yMin]] {
    foreach inst $held {
      $inst setPlacementStatus FIRM
    }
    set blockage [odb::dbBlockage_create $block [$core xMin] $lly [$core xMax] $ury]
    detailed_placement {*}$args
    odb::dbBlockage_destroy $blockage
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
  }

  set group [odb::dbGroup_create $region VDD_SW]
  foreach inst $members {
    $group addInst $inst
  }
}

# ------------------------------------------------------------------------------
# Repeater chains left by setup repair
# ------------------------------------------------------------------------------

# repair_timing can string dozens of rebuffer cells, one after another, along
# a path that it then fails to repair, and the chain itself adds delay. Every
# rebuffer cell in a run of four or more that each drive one other is removed.
proc remove_buffer_chains {} {
  set block [ord::get_db_block]
  set next  [dict create]
  set previous [dict create]
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set loads {}
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [$load getInst]
      }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
      dict set next [$inst getName] [[lindex $loads 0] getName]
      dict set previous [[lindex $loads 0] getName] [$inst getName]
    }
  }
  set names {}
  dict for {name following} $next {
    if {[dict exists $previous $name]} {
      continue
    }
    set chain [list $name]
    while {[dict exists $next [lindex $chain end]]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if {[llength $chain] >= 4} {
      lappend names {*}$chain
    }
  }
  puts "Rebuffer cells removed from chains: [llength $names]"
  # An empty list would make remove_buffers strip every buffer.
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
}
