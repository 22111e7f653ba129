# ==============================================================================
# scan_chains.tcl
# Scan chains stitched in placement order
# ==============================================================================

source [file dirname [info script]]/common.tcl
read_checkpoint $::env(IN_DB)
source [file dirname [info script]]/place_procs.tcl

set block      [ord::get_db_block]
set sw_group   [$block findGroup VDD_SW]
set region     [lindex [[$block findRegion VDD_SW] getBoundaries] 0]
set row_box    [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_box yMax] - [$row_box yMin]}]

proc port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "no net on port $name"
  }
  return [$port getNet]
}

set test_mode  [port_net test_mode]
set pwr_iso_en [port_net pwr_iso_en]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_tie_low {net} {
  set driver [net_driver $net]
  return [expr {$driver ne "" && [string match sg13g2_tielo* [[[$driver getInst] getMaster] getName]]}]
}

# ------------------------------------------------------------------------------
# Clock of each flip-flop
# ------------------------------------------------------------------------------

# The clock pin is traced back through buffers, inverters and clock gates to
# an input port. An odd number of inversions would give a falling-edge flop,
# which no chain may mix with rising-edge ones, so it counts as no clock.
proc clock_root {net} {
  global clock_roots
  set key [$net getId]
  if {[info exists clock_roots($key)]} {
    return $clock_roots($key)
  }
  set root       ""
  set inversions 0
  set trace      $net
  for {set depth 0} {$depth < 200 && $trace ne "NULL"} {incr depth} {
    set ports [$trace getBTerms]
    if {[llength $ports] > 0} {
      set port [lindex $ports 0]
      if {[llength $ports] == 1 && [$port getIoType] eq "INPUT" && $inversions % 2 == 0} {
        set root [$port getName]
      }
      break
    }
    set driver [net_driver $trace]
    if {$driver eq ""} {
      break
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?lgcp_} $master]} {
      set trace [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master kind]} {
      if {[string match *inv* $kind]} {
        incr inversions
      }
      set trace [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  set clock_roots($key) $root
  return $root
}

# ------------------------------------------------------------------------------
# Flip-flops by supply and clock
# ------------------------------------------------------------------------------

set group_names {canceller_core canceller_ring always_on_core always_on_ring}
foreach name $group_names {
  set members($name) {}
}

set problems {}
set sync_first {}
foreach inst [$block getInsts] {
  set scd [$inst findITerm SCD]
  if {$scd eq "NULL"} {
    continue
  }
  set name  [$inst getName]
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [set root [clock_root [$clock getNet]]] eq ""} {
    lappend problems "$name: no clock traced to a port"
    continue
  }
  if {[$inst getGroup] eq $sw_group} {
    set supply canceller
    set power  VDD_SW
  } else {
    set supply always_on
    set power  VDD
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER" && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $power)} {
      lappend problems "$name: supply pin not on $power"
    }
  }
  switch -- $root {
    clk_core { set group ${supply}_core }
    clk_ring { set group ${supply}_ring }
    default {
      lappend problems "$name: clocked from $root, in no known group"
      continue
    }
  }
  if {[[$inst findITerm Q] getNet] eq "NULL"} {
    lappend problems "$name: Q unconnected"
    continue
  }

  # First stages of sync_2ff and reset_sync keep their register name on Q
  if {[regexp {(^|\.)sync_stage1(\\?\[[0-9]+\\?\])?$} [[[$inst findITerm Q] getNet] getName]]} {
    lappend sync_first $name
  }

  set box [$inst getBBox]
  lappend members($group) [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach name $group_names {
  if {[llength $members($name)] == 0} {
    lappend problems "group $name has no flip-flops"
  }
}
if {[llength $sync_first] == 0} {
  lappend problems "no synchronizer first stage found by its register name"
}
if {[llength $problems] > 0} {
  error "scan chains not built:\n[join $problems \n]"
}
puts "Synchronizer first stages: [llength $sync_first]"

# ------------------------------------------------------------------------------
# Chains per group
# ------------------------------------------------------------------------------

# Each supply's chains are split between its two clocks so that the longest
# chain is shortest, then the spread of lengths is smallest.
proc split_supply {core ring total} {
  set best {}
  for {set core_chains 1} {$core_chains < $total} {incr core_chains} {
    set ring_chains [expr {$total - $core_chains}]
    set longest  [expr {max(($core + $core_chains - 1) / $core_chains, ($ring + $ring_chains - 1) / $ring_chains)}]
    set shortest [expr {min($core / $core_chains, $ring / $ring_chains)}]
    set score    [list $longest [expr {$longest - $shortest}]]
    if {$best eq "" || [lindex $score 0] < [lindex $best 0] ||
        ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] < [lindex $best 1])} {
      set best [concat $score $core_chains]
    }
  }
  return [lindex $best 2]
}

set chain_count_per_supply 4
set chain_groups {}
foreach supply {canceller always_on} {
  set core_chains [split_supply [llength $members(${supply}_core)] [llength $members(${supply}_ring)] $chain_count_per_supply]
  lappend chain_groups ${supply}_core $core_chains ${supply}_ring [expr {$chain_count_per_supply - $core_chains}]
}

# ------------------------------------------------------------------------------
# Placement order
# ------------------------------------------------------------------------------

# Serpentine over horizontal strips, west to east in even strips and back in
# odd ones. The strip height that gives the shortest path is kept.
proc serpentine {flops strip} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set band  [expr {$y / $strip}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $flop]
  }
  set order [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap item $order {lindex $item 2}]
}

proc path_length {flops} {
  set length 0
  lassign [lindex $flops 0] inst px py
  foreach flop [lrange $flops 1 end] {
    lassign $flop inst x y
    incr length [expr {abs($x - $px) + abs($y - $py)}]
    set px $x
    set py $y
  }
  return $length
}

proc placement_order {flops row_height} {
  set best_order  {}
  set best_length -1
  foreach rows {1 2 3 4 6 8 12 16 24 32 48 64 96} {
    set order  [serpentine $flops [expr {$rows * $row_height}]]
    set length [path_length $order]
    if {$best_length < 0 || $length < $best_length} {
      set best_order  $order
      set best_length $length
    }
  }
  return $best_order
}

# Crossings left by the serpentine are undone by reversing a segment wherever
# that shortens the path, within a window of 50 flops.
proc untangle {chain window} {
  set count [llength $chain]
  for {set pass 0} {$pass < 4} {incr pass} {
    set improved 0
    for {set i 0} {$i < $count - 2} {incr i} {
      lassign [lindex $chain $i] inst ax ay
      lassign [lindex $chain [expr {$i + 1}]] inst bx by
      set last [expr {min($i + $window, $count - 2)}]
      for {set j [expr {$i + 2}]} {$j <= $last} {incr j} {
        lassign [lindex $chain $j] inst cx cy
        lassign [lindex $chain [expr {$j + 1}]] inst dx dy
        set gain [expr {abs($ax - $bx) + abs($ay - $by) + abs($cx - $dx) + abs($cy - $dy)
                        - abs($ax - $cx) - abs($ay - $cy) - abs($bx - $dx) - abs($by - $dy)}]
        if {$gain > 0} {
          set segment [lreverse [lrange $chain [expr {$i + 1}] $j]]
          set chain   [concat [lrange $chain 0 $i] $segment [lrange $chain [expr {$j + 1}] end]]
          lassign [lindex $chain [expr {$i + 1}]] inst bx by
          incr improved
        }
      }
    }
    if {$improved == 0} {
      break
    }
  }
  return $chain
}

# A chain may not end on a synchronizer's first stage, so the last other flop
# of the chain is moved to its end.
proc fix_tail {chain sync_first} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {[[lindex $chain $index 0] getName] ni $sync_first} {
      break
    }
  }
  if {$index < 0} {
    error "chain of synchronizer first stages only"
  }
  set last [lindex $chain $index]
  return [concat [lreplace $chain $index $index] [list $last]]
}

set chains {}
foreach {group count} $chain_groups {
  set order [placement_order $members($group) $row_height]
  set total [llength $order]
  set start 0
  for {set part 0} {$part < $count} {incr part} {
    set length [expr {$total / $count + ($part < $total % $count ? 1 : 0)}]
    set chain  [untangle [lrange $order $start [expr {$start + $length - 1}]] 50]
    lappend chains [list $group [fix_tail $chain $sync_first]]
    incr start $length
  }
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

set index 0
foreach entry $chains {
  lassign $entry group chain
  set previous [port_net "scan_in\[$index\]"]
  if {[llength [$previous getITerms]] > 0} {
    error "scan_in\[$index\] already has loads"
  }
  foreach flop $chain {
    set inst [lindex $flop 0]
    set scd  [$inst findITerm SCD]
    $scd disconnect
    $scd connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  set tails($index) $previous
  incr index
}

# ------------------------------------------------------------------------------
# Scan outputs
# ------------------------------------------------------------------------------

set inserted {}

proc insert_cell {master_name name x y pins reason} {
  global inserted
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst   [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "cannot create instance $name"
  }
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend inserted [list $inst $reason]
  return $inst
}

proc reconnect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Repair may have buffered the port nets, so a net counts as the port's when
# it is reached from the port through buffers.
proc from_port {net port_net} {
  for {set depth 0} {$depth < 50 && $net ne "NULL"} {incr depth} {
    if {$net eq $port_net} {
      return 1
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Data input and output of a clamp on pwr_iso_en (nor2b, B_N and not A) or
# of a gate with test_mode (and2)
proc scan_stage {inst} {
  global test_mode pwr_iso_en
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_nor2b_* $master] && [from_port [[$inst findITerm A] getNet] $pwr_iso_en]} {
    return [list [$inst findITerm B_N] [$inst findITerm Y]]
  }
  if {[string match sg13g2_and2_* $master]} {
    foreach pin {A B} other {B A} {
      if {[from_port [[$inst findITerm $pin] getNet] $test_mode]} {
        return [list [$inst findITerm $other] [$inst findITerm X]]
      }
    }
  }
  return ""
}

proc stage_input {net kind} {
  if {$net eq "NULL" || [set driver [net_driver $net]] eq ""} {
    return ""
  }
  set inst  [$driver getInst]
  set stage [scan_stage $inst]
  if {$stage eq "" || [lindex $stage 1] ne $driver || ![string match sg13g2_${kind}_* [[$inst getMaster] getName]]} {
    return ""
  }
  return [lindex $stage 0]
}

# Canceller chains pass the clamp and the test_mode gate that synthesis kept
# from the RTL. Always-on chains get their own test_mode gate near the port.
# Any missing part of either path is inserted there.
set core [$block getCoreArea]
for {set index 0} {$index < 2 * $chain_count_per_supply} {incr index} {
  set port     [$block findBTerm "scan_out\[$index\]"]
  set port_box [$port getBBox]
  set x        [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set y        [$core yMin]

  set data [stage_input [$port getNet] and2]
  if {$data eq ""} {
    set tie_net [$port getNet]
    if {![is_tie_low $tie_net]} {
      error "scan_out\[$index\] is neither gated by test_mode nor tied low"
    }

    # Synthesis named the shared tie net after scan_out[4], so it is renamed
    # to let each port keep a net of its own name.
    set port_net_name "scan_out\[$index\]"
    if {[$block findNet $port_net_name] eq $tie_net && ![$tie_net rename tie_low]} {
      error "cannot rename the tie net $port_net_name to tie_low"
    }
    $port disconnect
    set port_net [odb::dbNet_create $block $port_net_name]
    $port connect $port_net
    set gate [insert_cell sg13g2_and2_1 scan_out_gate_$index $x $y \
      [dict create B $test_mode X $port_net] "holds scan_out\[$index\] at 0 outside test_mode"]
    set data [$gate findITerm A]
  }

  if {$index < $chain_count_per_supply} {
    set clamp_input [stage_input [$data getNet] nor2b]
    if {$clamp_input eq ""} {
      if {[$data getNet] ne "NULL" && ![is_tie_low [$data getNet]]} {
        error "scan_out\[$index\] gate is fed by [[$data getNet] getName], not by a clamp or the tie"
      }
      set clamp_net [odb::dbNet_create $block clamped_scan_$index]
      reconnect $data $clamp_net
      set clamp [insert_cell sg13g2_nor2b_1 scan_clamp_$index $x $y \
        [dict create A $pwr_iso_en Y $clamp_net] "clamps canceller chain $index to 0 while isolated"]
      set clamp_input [$clamp findITerm B_N]
    }
    set data $clamp_input
  }
  if {[$data getNet] ne "NULL" && ![is_tie_low [$data getNet]]} {
    error "scan_out\[$index\] path is fed by [[$data getNet] getName], not by the tie"
  }
  reconnect $data $tails($index)
}

# ------------------------------------------------------------------------------
# Scan-output clamps beside the region
# ------------------------------------------------------------------------------

# A clamp whose input is now a chain's last flip-flop in VDD_SW moves to the
# row below the region at that flip-flop's x, as the placement stage moves
# the other clamps (flow/place_procs.tcl, clamps_beside_region): before
# stitching their inputs were tied, and in r26 these four stayed at the
# south edge with their VDD_SW input nets running 550 um through VDD.
set row_box [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_box yMax] - [$row_box yMin]}]
set vdd_sw_group [$block findGroup VDD_SW]
set clamps_moved 0
foreach inst [$block getInsts] {
  if {![string match u_iso_scan.* [$inst getName]] || [$inst getGroup] ne "NULL"} {
    continue
  }
  set driver_x ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [[$driver getInst] getGroup] eq $vdd_sw_group} {
        set driver_x [lindex [[$driver getInst] getLocation] 0]
      }
    }
  }
  if {$driver_x eq ""} {
    continue
  }
  $inst setLocation $driver_x [expr {[$region yMin] - $row_height}]
  lappend inserted [list $inst "scan-output clamp moved below VDD_SW"]
  incr clamps_moved
}
puts "Scan-output clamps moved beside VDD_SW: $clamps_moved"

# ------------------------------------------------------------------------------
# Legalization of inserted cells
# ------------------------------------------------------------------------------

# Every other cell is locked, so that only the new gates move.
if {[llength $inserted] > 0} {
  set new_cells [lmap item $inserted {lindex $item 0}]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
      $inst setPlacementStatus LOCKED
      lappend locked [list $inst [$inst getLocation]]
    }
  }
  legalize_bands
  set moved 0
  foreach item $locked {
    lassign $item inst location
    $inst setPlacementStatus PLACED
    if {[$inst getLocation] ne $location} {
      incr moved
    }
  }
  if {$moved > 0} {
    error "legalization moved $moved cells besides the inserted ones"
  }
  connect_band_supplies
  foreach inst $new_cells {
    set box [$inst getBBox]
    if {[$box yMax] > [$region yMin]} {
      error "[$inst getName] is not on VDD below the switched region"
    }
  }
}

# ------------------------------------------------------------------------------
# Check of the stitched chains
# ------------------------------------------------------------------------------

# Each chain is walked from its scan input through SCD and Q to its scan
# output, through at most the clamp and the test_mode gate.
proc walk_chain {index} {
  set net    [port_net "scan_in\[$index\]"]
  set length 0
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        if {$next ne ""} {
          error "chain $index forks at [$net getName]"
        }
        set next $iterm
      }
    }
    if {$next eq ""} {
      break
    }
    if {[incr length] > 100000} {
      error "chain $index loops"
    }
    set net [[[$next getInst] findITerm Q] getNet]
  }
  for {set hops 0} {$hops < 3} {incr hops} {
    foreach port [$net getBTerms] {
      if {[$port getName] eq "scan_out\[$index\]"} {
        return $length
      }
    }
    set found ""
    foreach iterm [$net getITerms] {
      set stage [scan_stage [$iterm getInst]]
      if {$stage ne "" && [lindex $stage 0] eq $iterm} {
        set found [lindex $stage 1]
      }
    }
    if {$found eq ""} {
      break
    }
    set net [$found getNet]
  }
  error "chain $index does not reach scan_out\[$index\]"
}

set index 0
foreach entry $chains {
  lassign $entry group chain
  set walked [walk_chain $index]
  if {$walked != [llength $chain]} {
    error "chain $index walks $walked flops, [llength $chain] expected"
  }
  if {[[lindex $chain end 0] getName] in $sync_first} {
    error "chain $index ends on a synchronizer's first stage"
  }
  incr index
}
foreach inst [$block getInsts] {
  set scd [$inst findITerm SCD]
  if {$scd ne "NULL" && [$scd getNet] eq [[$inst findITerm Q] getNet]} {
    error "[$inst getName] still shifts into itself"
  }
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set report [open $out_dir/chains.rpt w]
set order  [open $out_dir/chains.txt w]
puts $report [format "%-5s  %-15s  %6s  %10s  %-60s  %s" chain group length wire_um first last]
puts $order  "# chain group position instance"
set index 0
foreach entry $chains {
  lassign $entry group chain
  set wire [expr {[path_length $chain] / double([$block getDefUnits])}]
  puts $report [format "%-5d  %-15s  %6d  %10.0f  %-60s  %s" $index $group [llength $chain] $wire \
    [[lindex $chain 0 0] getName] [[lindex $chain end 0] getName]]
  set position 0
  foreach flop $chain {
    puts $order "$index $group $position [[lindex $flop 0] getName]"
    incr position
  }
  incr index
}
puts $report ""
puts $report "Inserted cells: [llength $inserted]"
foreach item $inserted {
  lassign $item inst reason
  lassign [$inst getLocation] x y
  puts $report [format "  %-20s  %-15s  (%.2f, %.2f)  %s" [$inst getName] [[$inst getMaster] getName] \
    [to_microns $x] [to_microns $y] $reason]
}
close $report
close $order

puts [exec cat $out_dir/chains.rpt]
write_checkpoint chains
