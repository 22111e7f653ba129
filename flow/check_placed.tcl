# ==============================================================================
# check_placed.tcl
# Placed design held to the floorplan targets
# ==============================================================================

source [file dirname [info script]]/common.tcl
read_checkpoint $::env(IN_DB)

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set faults {}
proc fault {text} {
  global faults
  lappend faults $text
  puts "FAIL  $text"
}

set core        [$block getCoreArea]
set die         [$block getDieArea]
set region      [lindex [[$block findRegion VDD_SW] getBoundaries] 0]
set halo        [to_dbu 20.0]

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set placed     0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
  if {[$inst isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr placed
  }
  if {![$inst isPlaced]} {
    fault "unplaced instance [$inst getName]"
  }
}
set core_area   [expr {[to_microns [$core dx]] * [to_microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "%-34s %10.1f um2" "standard cells" $cell_area]
puts [format "%-34s %10.1f um2" "SRAMs" $macro_area]
puts [format "%-34s %10.1f %%" "utilization" $utilization]
# The routed design's target is 53% +/- 1 before fill, which checks/figures
# holds on the sign-off's report. Here the stitched placement must stay at
# or below 53%. Its growth to routing is not a constant: r21 grew by 1.131
# from here, and the same netlist placed 1.743 or 1.846 mm2 of cells on two
# outlines, so the figure is printed as an estimate only.
if {$utilization > 53.0} {
  fault [format "utilization %.1f%% above the 53%% target" $utilization]
}
puts [format "%-34s %10.1f %%" "routed estimate at r21's growth" [expr {$utilization * 1.131}]]
set die_area [expr {[to_microns [$die dx]] * [to_microns [$die dy]]}]
puts [format "%-34s %10.0f um2" "die area" $die_area]
if {$die_area < 4.77e6 || $die_area > 4.95e6} {
  fault [format "die area %.0f um2 outside 4.77e6 to 4.95e6 um2" $die_area]
}
set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect - 2.0) > 0.02} {
  fault [format "core aspect %.3f, not 2:1" $aspect]
}

# ------------------------------------------------------------------------------
# SRAMs: place, orientation and keep-out
# ------------------------------------------------------------------------------

set expected_orient {
  u_canceller.u_replica_window.* R0
  u_residual_table.*             R0
}
set macros {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    fault "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fault "$name lies outside the core"
  }
  if {[$box xMin] % 5 != 0 || [$box yMin] % 5 != 0} {
    fault "$name is off the 5 nm manufacturing grid"
  }
  set inside [expr {[$box yMin] >= [$region yMin]}]
  if {[string match u_canceller.* $name] != $inside} {
    fault "$name is in the wrong band"
  }
  set orient [$inst getOrient]
  dict for {pattern want} $expected_orient {
    if {[string match $pattern $name] && $orient ne $want} {
      fault "$name is $orient, not $want"
    }
  }
}

# The LLR SRAMs stand in one row on the south edge, each mirrored so that
# its pins face north.
set llr_rows {}
foreach inst $macros {
  if {[string match u_llr_buffer.* [$inst getName]]} {
    dict lappend llr_rows [[$inst getBBox] yMin] [$inst getOrient]
  }
}
if {[dict size $llr_rows] != 1} {
  fault "LLR SRAMs stand in [dict size $llr_rows] rows, not 1"
} elseif {[lsort -unique [lindex [dict values $llr_rows] 0]] ne "MX"} {
  fault "LLR SRAMs are not all MX"
} elseif {[lindex [dict keys $llr_rows] 0] != [[$block getCoreArea] yMin]} {
  fault "LLR row is not on the core's south edge"
}

foreach a $macros {
  foreach b $macros {
    if {[$a getId] >= [$b getId]} {
      continue
    }
    set p [$a getBBox]
    set q [$b getBBox]
    if {[$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
      fault "[$a getName] overlaps [$b getName]"
    }
  }
}

set intruders 0
foreach inst [$block getInsts] {
  if {[$inst isBlock] || ![$inst isPlaced]} {
    continue
  }
  set c [$inst getBBox]
  foreach macro $macros {
    set m [$macro getBBox]
    if {[$c xMax] > [$m xMin] - $halo && [$c xMin] < [$m xMax] + $halo
        && [$c yMax] > [$m yMin] - $halo && [$c yMin] < [$m yMax] + $halo} {
      incr intruders
      if {$intruders <= 5} {
        fault "[$inst getName] inside the keep-out of [$macro getName]"
      }
    }
  }
}
puts [format "%-34s %10d" "cells in SRAM keep-outs" $intruders]

# ------------------------------------------------------------------------------
# Region, boundary rail and supplies
# ------------------------------------------------------------------------------

set row_height [[lindex [$block getRows] 0] getBBox]
set region_rows [expr {round(double([$region yMax] - [$region yMin]) / [$row_height dy])}]
puts [format "%-34s %10d" "VDD_SW region rows" $region_rows]
if {$region_rows % 2 != 0} {
  fault "VDD_SW region has an odd row count ($region_rows)"
}

set metal1 [$tech findLayer Metal1]
set rail_nets {}
foreach net_name {VDD VDD_SW VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $metal1
          && [$box yMin] < [$region yMin] && [$box yMax] > [$region yMin]} {
        lappend rail_nets $net_name
      }
    }
  }
}
set rail_nets [lsort -unique $rail_nets]
puts [format "%-34s %10s" "rail on the region boundary" $rail_nets]
if {$rail_nets ne "VSS"} {
  fault "region boundary rail is on '$rail_nets', not VSS alone"
}

set wrong_supply 0
foreach inst [$block getInsts] {
  set box    [$inst getBBox]
  set inside [expr {[$box yMin] >= [$region yMin] - [to_dbu 0.25]}]
  set want   [expr {$inside ? "VDD_SW" : "VDD"}]
  if {[$inst getGroup] ne "NULL" && !$inside} {
    fault "[$inst getName] belongs to VDD_SW but lies outside the region"
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fault "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
      incr wrong_supply
    } elseif {$type eq "POWER" && [$net getName] ne $want} {
      incr wrong_supply
      if {$wrong_supply <= 5} {
        fault "[$inst getName] on [$net getName], not $want"
      }
    } elseif {$type eq "GROUND" && [$net getName] ne "VSS"} {
      fault "[$inst getName] ground on [$net getName]"
    }
  }
}
puts [format "%-34s %10d" "cells on the wrong supply" $wrong_supply]

# ------------------------------------------------------------------------------
# Pins and layers
# ------------------------------------------------------------------------------

set edge_of {
  bus_in_* west  rx_* west  rep_* west
  bus_out_* east llr_* east dem_sym_* east dem_smp_* east
  clk_* south rst_* south pwr_* south ring_* south scan_* south test_mode south
}
set supply_taps {VDD south VSS south VDD_SW north}
set top_layer [[$tech findLayer Metal5] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$bterm getSigType] in {POWER GROUND}} {
        set want [dict get $supply_taps [[$bterm getNet] getName]]
        if {[$layer getName] ne "TopMetal2"} {
          fault "tap $name on [$layer getName], not TopMetal2"
        }
        set side [expr {$y < ([$die yMin] + [$die yMax]) / 2 ? "south" : "north"}]
      } else {
        set want ""
        dict for {pattern side_wanted} $edge_of {
          if {$want eq "" && [string match $pattern $name]} {
            set want $side_wanted
          }
        }
        if {[$layer getRoutingLevel] > $top_layer} {
          fault "pin $name on [$layer getName], above Metal5"
        }
        set distances [list \
          west  [expr {$x - [$die xMin]}] east  [expr {[$die xMax] - $x}] \
          south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
        set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
      }
      if {$want eq ""} {
        fault "pin $name belongs to no interface"
      } elseif {$side ne $want} {
        fault "pin $name on the $side edge, not $want"
      }
    }
  }
}
foreach {net count} {VDD 6 VSS 6 VDD_SW 4} {
  set taps [llength [[$block findNet $net] getBTerms]]
  puts [format "%-34s %10d" "$net taps" $taps]
  if {$taps != $count} {
    fault "$net has $taps taps, not $count"
  }
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Each of the 8 scan inputs starts one chain, and each scan flip-flop shifts
# from another flip-flop or a scan input, never from its own output.
set scan_flops 0
set self_loops 0
set heads      0
foreach inst [$block getInsts] {
  set scd [$inst findITerm SCD]
  if {$scd eq "NULL"} {
    continue
  }
  incr scan_flops
  set net [$scd getNet]
  if {$net eq "NULL"} {
    fault "[$inst getName] has no scan input"
  } elseif {$net eq [[$inst findITerm Q] getNet]} {
    incr self_loops
  } else {
    foreach bterm [$net getBTerms] {
      if {[string match scan_in* [$bterm getName]]} {
        incr heads
      }
    }
  }
}
puts [format "%-34s %10d" "scan flip-flops" $scan_flops]
puts [format "%-34s %10d" "chain heads at scan inputs" $heads]
if {$self_loops > 0} {
  fault "$self_loops scan flip-flops shift from their own output: chains not stitched"
} elseif {$heads != 8} {
  fault "$heads chains start at a scan input, not 8"
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

# Every stage routes signals and clocks on Metal2 to Metal5, under the grid's
# TopMetal straps. Signal wires already in the database stay there too.
set layer_settings 0
foreach script [glob [file dirname [info script]]/*.tcl] {
  set handle [open $script]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*set_routing_layers\s+(.*)$} $line -> options]} {
      incr layer_settings
      if {![regexp -- {-signal Metal2-Metal5 -clock Metal2-Metal5} $options]} {
        fault "[file tail $script] routes on $options"
      }
    }
  }
  close $handle
}
if {$layer_settings == 0} {
  fault "no stage sets its routing layers"
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  foreach shape [[$net getWire] getShapes] {
    if {![$shape isVia] && [string match TopMetal* [[$shape getTechLayer] getName]]} {
      incr high_wires
    }
  }
}
puts [format "%-34s %10d" "stages setting routing layers" $layer_settings]
puts [format "%-34s %10d" "signal wires above Metal5" $high_wires]
if {$high_wires > 0} {
  fault "$high_wires signal wire shapes above Metal5"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {[llength $faults] > 0} {
  puts "PLACED CHECK FAIL: [llength $faults] faults"
  exit 1
}
puts "PLACED CHECK PASS"
