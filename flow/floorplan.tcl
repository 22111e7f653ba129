# ==============================================================================
# floorplan.tcl
# Outline, VDD_SW region, macros and pins of pcc_demap
# ==============================================================================

source [file dirname [info script]]/common.tcl

# ------------------------------------------------------------------------------
# Read design
# ------------------------------------------------------------------------------

read_libraries
read_verilog $::env(SYNTH_V)
link_design pcc_demap

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Without a fixed size, the core follows the synthesized area: cells with
# scan flip-flops, 31% for taps, clock tree and repair, the SRAMs, all at
# 53%. The growth is r21's: 1.622 mm2 of synthesized cells with scan became
# 2.128 mm2 routed. flow/settings.mk fixes the size.
set cell_area  0.0
set sram_area  0.0
set scan_extra 0.0
set db [ord::get_db]
set scan_master [$db findMaster sg13g2_sdfrbpq_1]
set plain_master [$db findMaster sg13g2_dfrbpq_1]
set scan_step [expr {[to_microns [$scan_master getWidth]] * [to_microns [$scan_master getHeight]]
  - [to_microns [$plain_master getWidth]] * [to_microns [$plain_master getHeight]]}]
set switched_cells 0.0
set blocked_all    0.0
set blocked_sw     0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
  set switched [string match u_canceller.* [$inst getName]]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    # An SRAM and its 20 um halo on every side take area that no cell can use.
    set blocked [expr {([to_microns [$master getWidth]] + 40.0) * ([to_microns [$master getHeight]] + 40.0)}]
    set blocked_all [expr {$blocked_all + $blocked}]
    if {$switched} {
      set blocked_sw [expr {$blocked_sw + $blocked}]
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[string match sg13g2_dfrbp* [$master getName]]} {
      set scan_extra [expr {$scan_extra + $scan_step}]
      set area [expr {$area + $scan_step}]
    }
    if {$switched} {
      set switched_cells [expr {$switched_cells + $area}]
    }
  }
}
set core_target [expr {(($cell_area + $scan_extra) * 1.31 + $sram_area) / 0.53}]
if {$::env(CORE_W) eq "auto"} {
  set core_height [expr {ceil(sqrt($core_target / 2.0) / 7.56) * 7.56}]
  set core_width  [expr {ceil(2.0 * $core_height / 0.48) * 0.48}]
} else {
  set core_width  $::env(CORE_W)
  set core_height $::env(CORE_H)
}
puts [format "Core sizing: cells %.0f um2, scan %.0f um2, SRAMs %.0f um2, target %.0f um2, core %.2f x %.2f um" \
  $cell_area $scan_extra $sram_area $core_target $core_width $core_height]

# Margins on the site and row grid (63 sites, 8 rows), so that the core
# holds an even number of rows and both edges of the region lie on VSS
# rails. They are 30.24 um, wider than the 20.16 and 22.68 um up to r27, so
# that the die meets its outline goal with the core at 53% (flow/settings.mk).
set margin_x    30.24
set margin_y    30.24

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]

# Tracks on the cells' own grid. The platform's pitches miss it and slow the router.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

set core      [$block getCoreArea]
set core_llx  [$core xMin]
set core_lly  [$core yMin]
set core_urx  [$core xMax]
set core_ury  [$core yMax]

set rows [lsort -command {apply {{a b} {
  expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
}}} [$block getRows]]
set row_count  [llength $rows]
set row_height [expr {[[[lindex $rows 0] getBBox] dy]}]

# ------------------------------------------------------------------------------
# VDD_SW region
# ------------------------------------------------------------------------------

# Which edge of a row carries VSS, from a cell's VSS pin in R0.
set inverter   [[ord::get_db] findMaster sg13g2_inv_1]
set vss_bottom 0
foreach mpin [[$inverter findMTerm VSS] getMPins] {
  foreach shape [$mpin getGeometry] {
    if {[$shape yMin] <= 0} {
      set vss_bottom 1
    }
  }
}
proc row_rail {row edge vss_bottom} {
  set flipped [expr {[$row getOrient] in {MX R180}}]
  set vss_edge [expr {($vss_bottom ^ $flipped) ? "bottom" : "top"}]
  return [expr {$edge eq $vss_edge ? "VSS" : "VDD"}]
}

# The region's rows give its cells the same utilization of the free area as
# the band below, with each band's SRAMs and halos taken off its rows.
set row_area    [expr {$core_width * [to_microns $row_height]}]
set all_cells   [expr {$cell_area + $scan_extra}]
set other_cells [expr {$all_cells - $switched_cells}]
set region_target [expr {($switched_cells * ($row_count * $row_area - ($blocked_all - $blocked_sw)) + $other_cells * $blocked_sw)
  / ($row_area * $all_cells) * [to_microns $row_height]}]
puts [format "VDD_SW region target: %.1f um" $region_target]
if {[info exists ::env(REGION_ROWS)]} {
  set region_rows $::env(REGION_ROWS)
} else {
  set region_rows [expr {int(round($region_target * $dbu / $row_height))}]
  set first_region_row [lindex $rows [expr {$row_count - $region_rows}]]
  if {[row_rail $first_region_row bottom $vss_bottom] ne "VSS"} {
    incr region_rows
  }
}

# The boundary must lie on a VSS rail shared by the rows on both sides. On a VDD rail it would join VDD to VDD_SW.
set row_above [lindex $rows [expr {$row_count - $region_rows}]]
set row_below [lindex $rows [expr {$row_count - $region_rows - 1}]]
set rail_above [row_rail $row_above bottom $vss_bottom]
set rail_below [row_rail $row_below top $vss_bottom]
if {$rail_above ne "VSS" || $rail_below ne "VSS"} {
  error "VDD_SW region of $region_rows rows: its south boundary lies on a $rail_above rail\
    ([$row_below getOrient] row below, [$row_above getOrient] row above), not on a shared VSS rail.\
    Give the region one row more or fewer."
}

set region_lly [[$row_above getBBox] yMin]
set region     [odb::dbRegion_create $block VDD_SW]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $core_llx $region_lly $core_urx $core_ury
set group [odb::dbGroup_create $region VDD_SW]

set switched_count 0
foreach inst [$block getInsts] {
  if {[string match u_canceller* [$inst getName]] && ![$inst isBlock]} {
    $group addInst $inst
    incr switched_count
  }
}

# ------------------------------------------------------------------------------
# Macro placement
# ------------------------------------------------------------------------------

proc find_macros {name_part} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {([string match RM_IHPSG13_1P_256x16* $master] || [string match RM_IHPSG13_1P_256x32* $master])
        && [string match *${name_part}* [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Signal pins sit on the macros' south edge: R0 faces them south, MX north.
set halo        20.0
set replica     [find_macros u_replica_window]
set residual    [find_macros u_residual_table]
set llr         [find_macros u_llr_buffer]

set macro_width_16  [expr {[[[lindex $replica 0] getMaster] getWidth] / double($dbu)}]
set macro_width_32  [expr {[[[lindex $llr 0] getMaster] getWidth] / double($dbu)}]
set macro_height    [expr {[[[lindex $llr 0] getMaster] getHeight] / double($dbu)}]
set core_left       [expr {$core_llx / double($dbu)}]
set core_right      [expr {$core_urx / double($dbu)}]
set core_bottom     [expr {$core_lly / double($dbu)}]
set core_top        [expr {$core_ury / double($dbu)}]
set region_bottom   [expr {$region_lly / double($dbu)}]
set macro_pitch_16  [expr {$macro_width_16 + 2 * $halo}]
set macro_pitch_32  [expr {$macro_width_32 + 2 * $halo}]

# Replica window banks along the north edge, west end
set y [expr {$core_top - $macro_height}]
set i 0
foreach inst $replica {
  set placement([$inst getName]) [list [expr {$core_left + $i * $macro_pitch_16}] $y R0]
  incr i
}

# Residual table below the sample path band
set residual_left 250.0
set y [expr {$region_bottom - 100.0 - $macro_height}]
set i 0
foreach inst $residual {
  set placement([$inst getName]) [list [expr {$residual_left + $i * $macro_pitch_16}] $y R0]
  incr i
}

# LLR buffer: the four SRAMs in one row on the south edge at its east end,
# each mirrored so that its pins face north into the logic. The east pins
# stand above the row. With the 2 x 2 block of r16 and r18, whose rows faced
# a 50 um channel, the 736 SRAM pin nets left through the channel's mouth and
# every unit of global-route overflow lay there (r18: 3,644).
set bus_corridor 40.0
set y_lower $core_bottom
set llr_top [expr {$y_lower + $macro_height + $halo}]
set corners {}
for {set i 0} {$i < [llength $llr]} {incr i} {
  set x [expr {$core_right - 1.0 - $macro_width_32 - ([llength $llr] - 1 - $i) * $macro_pitch_32}]
  lappend corners [list $x $y_lower MX]
}
foreach inst $llr corner $corners {
  set placement([$inst getName]) $corner
}

set macro_report {}
foreach inst [concat $replica $residual $llr] {
  lassign $placement([$inst getName]) x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - [to_dbu $halo]}] [expr {[$box yMin] - [to_dbu $halo]}] \
    [expr {[$box xMax] + [to_dbu $halo]}] [expr {[$box yMax] + [to_dbu $halo]}]
  lappend macro_report [format "%-52s %-32s %9.2f %9.2f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Groups are listed from the south end of an edge (west and east) or from the west end (south).
proc port_group {pattern} {
  set names {}
  foreach port [lsort -dictionary [get_ports $pattern]] {
    lappend names [get_full_name $port]
  }
  return $names
}
proc pin_span {edge start length groups} {
  set total 0
  foreach group $groups {
    incr total [llength $group]
  }
  set position $start
  foreach group $groups {
    set span [expr {$length * [llength $group] / double($total)}]
    if {[llength $group] > 0} {
      set_io_pin_constraint -pin_names $group -region $edge:$position-[expr {$position + $span}]
    }
    set position [expr {$position + $span}]
  }
}

set die_height [expr {$core_height + 2 * $margin_y}]
set die_width  [expr {$core_width + 2 * $margin_x}]
set pin_start  [expr {$margin_y + $bus_corridor / 4}]

# Side pins face the logic that serves them. The replica port goes to the
# canceller, every other side interface to the always-on band, whose height
# it shares (a dem_sym input beside the region reached its registers
# through 15 buffers).
set band_top [expr {$region_bottom - 10.0}]

pin_span left $pin_start [expr {$band_top - $pin_start}] [list \
  [port_group bus_in_*] [port_group rx_*]]
pin_span left [expr {$region_bottom + 10.0}] [expr {$die_height - $pin_start - $region_bottom - 10.0}] [list \
  [port_group rep_*]]

pin_span right [expr {$llr_top + 5.0}] [expr {$band_top - $llr_top - 5.0}] [list \
  [port_group bus_out_*] [port_group llr_*] [port_group dem_sym_*] [port_group dem_smp_*]]

# South edge: clocks in the middle, resets, power control and ring to the west,
# test to the east. The group ends west of the LLR row, since a pin below an
# SRAM is reached only around it.
set south_start [expr {$die_width * 0.2}]
set south_end   [expr {[lindex $corners 0 0] - $halo - 20.0}]
pin_span bottom $south_start [expr {$south_end - $south_start}] [list \
  [port_group ring_*] [port_group pwr_*] [port_group rst_*] [port_group clk_*] \
  [concat [port_group test_mode] [port_group scan_*]]]

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 0.84

# ------------------------------------------------------------------------------
# Checkpoint and report
# ------------------------------------------------------------------------------

write_checkpoint floorplan

set report [open $out_dir/floorplan.rpt w]
puts $report [format "%-28s %s" "Core (um)" "[expr {$core_llx / double($dbu)}] [expr {$core_lly / double($dbu)}] [expr {$core_urx / double($dbu)}] [expr {$core_ury / double($dbu)}]"]
puts $report [format "%-28s %d" "Rows" $row_count]
puts $report [format "%-28s %d rows, south edge %.2f um, %s rail" "VDD_SW region" $region_rows $region_bottom $rail_above]
puts $report [format "%-28s %d" "Instances in VDD_SW" $switched_count]
puts $report ""
puts $report [join $macro_report "\n"]
close $report
puts [read [open $out_dir/floorplan.rpt]]
