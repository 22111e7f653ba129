# ==============================================================================
# pdn.tcl
# Power grids of VDD, VDD_SW and VSS with their taps
# ==============================================================================

source [file dirname [info script]]/common.tcl
read_checkpoint $::env(IN_DB)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------------------
# Supply nets and connections
# ------------------------------------------------------------------------------

foreach name {VDD VDD_SW VSS} {
  if {[$block findNet $name] eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType [expr {$name eq "VSS" ? "GROUND" : "POWER"}]
  }
}

# The canceller's cells and SRAMs are found by name until they are placed.
add_global_connection -net VDD_SW -inst_pattern {^u_canceller\..*} -pin_pattern {^VDD(ARRAY)?!?$} -power
add_global_connection -net VDD    -inst_pattern {^(?!u_canceller\.).*} -pin_pattern {^VDD(ARRAY)?!?$} -power
add_global_connection -net VSS    -pin_pattern {^VSS!?$} -ground
global_connect

# No rows under the SRAMs and their halos
cut_rows -halo_width_x 20 -halo_width_y 20

# The VSS rail on the region boundary is shared by the rows on both sides.
# pdngen connects a rail only where it lies wholly inside one domain, so the
# grid's copy of the region reaches half a rail below the first region row.
set rail_width   0.44
set region_box   [lindex [[$block findRegion VDD_SW] getBoundaries] 0]
set grid_region  [odb::dbRegion_create $block VDD_SW_GRID]
odb::dbBox_create $grid_region [$region_box xMin] [expr {[$region_box yMin] - [to_dbu [expr {$rail_width / 2}]]}] \
  [$region_box xMax] [$region_box yMax]

set_voltage_domain -name CORE     -power VDD    -ground VSS
set_voltage_domain -name SWITCHED -power VDD_SW -ground VSS -region VDD_SW_GRID

# ------------------------------------------------------------------------------
# Grids
# ------------------------------------------------------------------------------

# Metal1 rails reach TopMetal1 through via stacks. Metal5 runs across the
# SRAMs, whose supply pins are Metal4 stripes, and ties them into TopMetal1.
set metal5_width    2.2
set metal5_pitch    18.9
set top1_pitch      75.6

# Every supply's current crosses the die on TopMetal1, and the whole block's
# ground current reaches the south taps on the VSS straps, so those are the
# widest. The via stacks stay 12 cuts wide, because a stack as wide as its
# strap would block Metal2 to Metal5 under it.
set ground_width    20.0
set power_width     12.0
set ground_offset   57.8
set vdd_offset      20.0
set vdd_sw_offset   [expr {$ground_offset + 1.5 * $top1_pitch / 4}]
set stack_columns   12

# Each supply enters by a few taps, so its current spreads along the rows on
# Metal5. The straps sit mid-row, clear of the rails' via stacks, with one
# strap of each net every ten rows.
set row_height      [to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set metal5_row_pitch [expr {10 * $row_height}]
set power_row_offset  [expr {0.5 * $row_height}]
set ground_row_offset [expr {5.5 * $row_height}]

# A core strap within a row of the region's south edge crosses into the
# region's grid, and pdngen then leaves the rows along the edge unjoined
# (PDN-0179 on the outline of e5c974a, 156 rows below the region). The core
# grid's ground straps move by whole rows until none lies that close.
set rows_below [expr {round(([$region_box yMin] - [[$block getCoreArea] yMin]) / double([to_dbu $row_height]))}]
proc strap_clear {offset_rows rows_below} {
  for {set row $offset_rows} {$row < $rows_below + 10} {set row [expr {$row + 10}]} {
    if {abs($row - $rows_below) < 1.0} {
      return 0
    }
  }
  return 1
}
if {![strap_clear 0.5 $rows_below]} {
  error "core VDD Metal5 strap within a row of the region's edge ($rows_below rows below it)"
}
set core_ground_row_offset ""
foreach rows {5.5 4.5 6.5 3.5 7.5} {
  if {[strap_clear $rows $rows_below]} {
    set core_ground_row_offset [expr {$rows * $row_height}]
    break
  }
}
if {$core_ground_row_offset eq ""} {
  error "no core ground strap offset clear of the region's edge"
}
puts "Core ground straps [expr {$core_ground_row_offset / $row_height}] rows above each power strap row group, $rows_below rows below the region"

# The region's straps also run over the replica SRAMs, where the SRAMs' own
# Metal5 stripes (4.0 um above each SRAM's south edge, then every 9.45 um)
# come later. A region strap on one of them is cut, and pdngen then leaves
# the stripe's end unjoined (PDN-0179 on the 3,024 x 1,512 um core). The
# region's pair of straps moves by whole rows until both clear the stripes
# by 0.5 um.
set grid_bottom [to_microns [expr {[$region_box yMin] - [to_dbu [expr {$rail_width / 2}]]}]]
set grid_top    [to_microns [$region_box yMax]]
set sram_spans  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_canceller.* [$inst getName]]} {
    set box [$inst getBBox]
    lappend sram_spans [list [to_microns [$box yMin]] [to_microns [$box yMax]]]
  }
}
proc clear_of_sram_stripes {offsets} {
  global grid_bottom grid_top sram_spans row_height metal5_width metal5_row_pitch
  foreach span $sram_spans {
    lassign $span bottom top
    foreach offset $offsets {
      for {set y [expr {$grid_bottom + $offset * $row_height}]} {$y < $grid_top} {set y [expr {$y + $metal5_row_pitch}]} {
        if {$y + $metal5_width < $bottom || $y > $top} {
          continue
        }
        for {set stripe [expr {$bottom + 4.0}]} {$stripe < $top} {set stripe [expr {$stripe + 9.45}]} {
          if {$y < $stripe + $metal5_width + 0.5 && $y + $metal5_width + 0.5 > $stripe} {
            return 0
          }
        }
      }
    }
  }
  return 1
}
set switched_power_row_offset  ""
set switched_ground_row_offset ""
foreach pair {{0.5 5.5} {1.5 6.5} {2.5 7.5} {3.5 8.5} {4.5 9.5} {9.5 4.5} {8.5 3.5} {7.5 2.5} {6.5 1.5}} {
  if {[clear_of_sram_stripes $pair]} {
    set switched_power_row_offset  [expr {[lindex $pair 0] * $row_height}]
    set switched_ground_row_offset [expr {[lindex $pair 1] * $row_height}]
    puts "Region straps at rows $pair of every ten"
    break
  }
}
if {$switched_power_row_offset eq ""} {
  error "no region strap offsets clear of the replica SRAMs' stripes"
}

# The VSS straps of both grids are colinear, so they can be joined across the
# boundary. The VDD_SW straps are offset from the VDD straps, because colinear
# straps of two nets ending at the boundary would face each other end to end.
foreach {grid domain first power power_offset power_rows ground_rows} [list \
    core_grid     CORE     POWER  VDD    $vdd_offset    $power_row_offset          $core_ground_row_offset \
    switched_grid SWITCHED GROUND VDD_SW $vdd_sw_offset $switched_power_row_offset $switched_ground_row_offset] {
  define_pdn_grid -name $grid -voltage_domains $domain -starts_with $first
  add_pdn_stripe -grid $grid -layer Metal1 -width $rail_width -followpins
  add_pdn_stripe -grid $grid -layer TopMetal1 -width $power_width -pitch $top1_pitch \
    -offset $power_offset -nets $power
  add_pdn_stripe -grid $grid -layer TopMetal1 -width $ground_width -pitch $top1_pitch \
    -offset $ground_offset -nets VSS
  add_pdn_stripe -grid $grid -layer Metal5 -width $metal5_width -pitch $metal5_row_pitch \
    -offset $power_rows -nets $power
  add_pdn_stripe -grid $grid -layer Metal5 -width $metal5_width -pitch $metal5_row_pitch \
    -offset $ground_rows -nets VSS
  add_pdn_connect -grid $grid -layers {Metal1 TopMetal1} -max_columns $stack_columns
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
  add_pdn_connect -grid $grid -layers {TopMetal1 TopMetal2}
}

# Tap bars, cut back to taps below. The region's grid needs a VSS bar to end
# its VSS straps on, which is removed again, because VSS enters in the south.
set core_box    [$block getCoreArea]
set bar_width   12.0
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $bar_width -spacing 4.0 \
  -pitch [to_microns [$core_box dy]] -offset 2.0 -nets {VDD VSS} -number_of_straps 1
add_pdn_stripe -grid switched_grid -layer TopMetal2 -width $bar_width \
  -pitch [to_microns [expr {[$region_box yMax] - [$region_box yMin]}]] -offset [expr {[to_microns [expr {[$region_box yMax] - [$region_box yMin]}]] - 2 * $bar_width - 6.0}] \
  -nets {VDD_SW VSS} -number_of_straps 1 -spacing 4.0

# pdngen cannot find instances whose names hold the escaped brackets of a
# generate block, so the SRAMs carry plain names while the grid is built and
# get their own names back afterwards.
set original_names {}
proc name_pattern {inst} {
  global original_names
  set plain [string map {"\\\[" _ "\\\]" _} [$inst getName]]
  if {$plain ne [$inst getName]} {
    dict set original_names $plain [$inst getName]
    $inst rename $plain
  }
  return $plain
}

set switched_srams {}
set always_on_srams {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match u_canceller.* [$inst getName]]} {
    lappend switched_srams [name_pattern $inst]
  } else {
    lappend always_on_srams [name_pattern $inst]
  }
}

define_pdn_grid -name sram_core_grid -macro -instances $always_on_srams -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram_core_grid -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
  -spacing [expr {$metal5_pitch / 2 - $metal5_width}] -offset 4.0
add_pdn_connect -grid sram_core_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_core_grid -layers {Metal5 TopMetal1}

pdngen

# The region's grid leaves the replica SRAMs out as obstructions, so they get
# their Metal5 and TopMetal1 straps in a second pass on the finished grid.
pdngen -reset
set_voltage_domain -name CORE -power VDD_SW -ground VSS
define_pdn_grid -name existing_grid -existing
define_pdn_grid -name sram_switched_grid -macro -instances $switched_srams -grid_over_boundary
add_pdn_stripe -grid sram_switched_grid -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
  -spacing [expr {$metal5_pitch / 2 - $metal5_width}] -offset 4.0
add_pdn_stripe -grid sram_switched_grid -layer TopMetal1 -width $power_width -pitch $top1_pitch \
  -offset $vdd_sw_offset -nets VDD_SW
add_pdn_stripe -grid sram_switched_grid -layer TopMetal1 -width $ground_width -pitch $top1_pitch \
  -offset $ground_offset -nets VSS
add_pdn_connect -grid sram_switched_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_switched_grid -layers {Metal5 TopMetal1}
add_pdn_connect -grid sram_switched_grid -layers {TopMetal1 TopMetal2}
pdngen

dict for {plain original} $original_names {
  [$block findInst $plain] rename $original
}

# ------------------------------------------------------------------------------
# VSS across the region boundary
# ------------------------------------------------------------------------------

# pdngen ends each domain's straps short of the region boundary, the core's
# about 7 um below it. The canceller's ground current returns to the south
# taps, so every VSS TopMetal1 strap of the region is joined in metal to the
# core strap below it.
set boundary_y  [$region_box yMin]
set near        [to_dbu 1.0]
set top1_layer  [$tech findLayer TopMetal1]
set vss_net     [$block findNet VSS]
set vss_wire    [lindex [$vss_net getSWires] 0]
set region_straps {}
set core_ends     {}
foreach swire [$vss_net getSWires] {
  foreach box [$swire getWires] {
    if {[$box getTechLayer] ne $top1_layer || [$box isVia]} {
      continue
    }
    set span [list [$box xMin] [$box xMax]]
    if {abs([$box yMin] - $boundary_y) <= $near} {
      lappend region_straps [concat $span [$box yMin]]
    } elseif {[$box yMax] < $boundary_y && [$box yMax] > $boundary_y - [to_dbu 15.0]} {
      dict set core_ends $span [$box yMax]
    }
  }
}
set joined 0
foreach strap [lsort -unique $region_straps] {
  lassign $strap x_min x_max y_start
  if {![dict exists $core_ends [list $x_min $x_max]]} {
    error "VSS TopMetal1 strap at x [to_microns $x_min] um has no core strap below the region boundary"
  }
  set y_end [dict get $core_ends [list $x_min $x_max]]
  odb::dbSBox_create $vss_wire $top1_layer $x_min [expr {$y_end - $near}] $x_max [expr {$y_start + $near}] STRIPE
  incr joined
}
if {$joined == 0} {
  error "no VSS TopMetal1 strap was joined across the region boundary"
}
puts "VSS TopMetal1 straps joined across the boundary: $joined"

# ------------------------------------------------------------------------------
# Taps on TopMetal2
# ------------------------------------------------------------------------------

# Six VDD and six VSS taps along the south edge, four VDD_SW taps along the
# north edge. pdngen draws one TopMetal2 bar a net at the edge with its vias to
# TopMetal1, and the bar is then cut back to tap windows over single straps.
set top2_layer [$tech findLayer TopMetal2]
set tap_width  [to_dbu 30.0]

proc strap_centres {net_name layer y_min y_max} {
  set centres {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer && [$box yMin] <= $y_min && [$box yMax] >= $y_max} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  return [lsort -integer -unique $centres]
}

proc find_bar {net_name edge} {
  global block top2_layer
  set core [$block getCoreArea]
  set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
  set bars {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top2_layer
          && (([$box yMax] < $centre_y) == ($edge eq "south"))} {
        lappend bars $box
      }
    }
  }
  if {[llength $bars] != 1} {
    error "$net_name has [llength $bars] TopMetal2 bars at the $edge edge, expected one"
  }
  return [lindex $bars 0]
}

proc cut_taps {net_name count edge} {
  global block top1_layer top2_layer tap_width
  set net     [$block findNet $net_name]
  set bar     [find_bar $net_name $edge]
  set wire    [$bar getSWire]
  set y_min   [$bar yMin]
  set y_max   [$bar yMax]
  set centres [strap_centres $net_name $top1_layer $y_min $y_max]
  if {[llength $centres] < $count || [llength $centres] == 0} {
    error "$net_name has [llength $centres] TopMetal1 straps under its bar, fewer than $count taps"
  }
  set windows {}
  for {set i 0} {$i < $count} {incr i} {
    set centre [lindex $centres [expr {int(($i + 0.5) * [llength $centres] / double($count))}]]
    lappend windows [list [expr {$centre - $tap_width / 2}] [expr {$centre + $tap_width / 2}]]
  }

  # Vias outside the windows go with the bar.
  foreach box [$wire getWires] {
    if {![$box isVia] || [$box yMin] < $y_min || [$box yMax] > $y_max} {
      continue
    }
    set keep 0
    foreach window $windows {
      lassign $window x_min x_max
      if {[$box xMin] >= $x_min && [$box xMax] <= $x_max} {
        set keep 1
      }
    }
    if {!$keep && [string match *TopVia2* [[$box getBlockVia] getName]]} {
      odb::dbSBox_destroy $box
    }
  }
  odb::dbSBox_destroy $bar

  set i 0
  foreach window $windows {
    lassign $window x_min x_max
    odb::dbSBox_create $wire $top2_layer $x_min $y_min $x_max $y_max STRIPE
    set bterm [odb::dbBTerm_create $net "${net_name}_tap$i"]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $top2_layer $x_min $y_min $x_max $y_max
    $bpin setPlacementStatus FIRM
    incr i
  }
  puts [format "%-7s %d taps on TopMetal2" $net_name $count]
}

cut_taps VDD    6 south
cut_taps VSS    6 south
cut_taps VDD_SW 4 north
cut_taps VSS    0 north

write_checkpoint pdn
