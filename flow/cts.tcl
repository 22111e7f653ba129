# ==============================================================================
# cts.tcl
# Clock trees, then setup and hold repair on them
# ==============================================================================

source [file dirname [info script]]/common.tcl
read_checkpoint $::env(IN_DB)
source [file dirname [info script]]/place_procs.tcl

set ::MODE func_on
read_sdc $::env(SDC)
read_sdc $::env(TREE_SDC)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dfrbp_1 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}

# ------------------------------------------------------------------------------
# Constant nets
# ------------------------------------------------------------------------------

source [file dirname [info script]]/constant_nets.tcl
repair_constant_nets
legalize_bands -max_displacement {1000 600}
connect_band_supplies

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

set block  [ord::get_db_block]
set region [lindex [[$block findRegion VDD_SW] getBoundaries] 0]
set row    [[lindex [$block getRows] 0] getBBox]

# The domain clock gates sit on VDD just below the region, in its middle, so
# that each canceller subtree starts at the boundary.
set gate_x [expr {([$region xMin] + [$region xMax]) / 2}]
set gate_y [expr {[$region yMin] - 2 * [$row dy]}]
foreach name {u_power_control.u_core_clock_gate.gate_cell u_power_control.u_ring_clock_gate.gate_cell} {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    error "domain clock gate $name not found"
  }
  $gate setLocation $gate_x $gate_y
  set gate_x [expr {$gate_x + [to_dbu 10.0]}]
}

# Every other clock gate moves to the centre of its sinks' clock pins. The
# placer left them up to 1 mm from their registers (r21: lane gates 600 um
# from their sinks on average), and each tree then starts with that wire.
set moved_gates 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match *.gate_cell $name] || [string match u_power_control.* $name]} {
    continue
  }
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    error "clock gate $name has no GCLK net"
  }
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach sink [[$output getNet] getITerms] {
    if {![$sink isInputSignal]} {
      continue
    }
    lassign [$sink getAvgXY] found x y
    if {$found} {
      incr sum_x $x
      incr sum_y $y
      incr sinks
    }
  }
  if {$sinks == 0} {
    error "clock gate $name drives no placed sink"
  }
  $inst setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
  incr moved_gates
}
puts "Clock gates moved to their sinks: $moved_gates"

# SRAM clock pins on a net that also clocks registers leave the net during
# the build and join a leaf of the register tree after it, so that no
# separate macro tree clocks them early. An SRAM on a gated net of its own
# (the LLR banks) keeps its net, which then gets a tree.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm A_CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "SRAM [$inst getName] has no connected A_CLK"
  }
  set registers 0
  foreach sink [[$iterm getNet] getITerms] {
    if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
      incr registers
    }
  }
  if {$registers == 0} {
    puts "SRAM clock [$inst getName] keeps its own net [[$iterm getNet] getName]"
    continue
  }
  lappend sram_clocks $iterm [$iterm getNet]
  $iterm disconnect
}

# Leaf clusters of 8 sinks, the Liberty fanout limit of every IHP cell. The
# trunks get a buffer every 200 um: at 100 um r21's clk_core tree reached
# 3.7 ns of insertion delay at the slow corner, and 5% OCV on it costs setup.
repair_clock_inverters
clock_tree_synthesis \
  -sink_clustering_enable \
  -sink_clustering_size         8 \
  -sink_clustering_max_diameter 50 \
  -distance_between_buffers     200 \
  -buf_list                     {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf                     sg13g2_buf_16 \
  -apply_ndr                    none \
  -balance_levels \
  -repair_clock_nets

# Each SRAM joins the nearest leaf buffer of its own clock's tree that drives
# fewer than eight sinks.
proc clock_leaves {net} {
  set leaves {}
  set sinks 0
  if {$net eq "NULL"} {
    return $leaves
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set output [$inst findITerm X]
      lappend leaves {*}[clock_leaves [$output getNet]]
    } else {
      incr sinks
    }
  }
  if {$sinks > 0} {
    lappend leaves $net
  }
  return $leaves
}
foreach {iterm root} $sram_clocks {
  lassign [$iterm getAvgXY] found x y
  set best     NULL
  set distance 0
  foreach leaf [clock_leaves $root] {
    set loads [llength [$leaf getITerms]]
    if {$loads > 8} {
      continue
    }
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    set d [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "NULL" || $d < $distance} {
      set best     $leaf
      set distance $d
    }
  }
  if {$best eq "NULL"} {
    # A clock that reaches only this SRAM has no tree of its own.
    set best $root
  }
  $iterm connect $best
  puts [format "SRAM clock %s on %s, %.1f um from its driver" [[$iterm getInst] getName] [$best getName] [to_microns $distance]]
}

# A leaf buffer that clocks a replica SRAM, and whose other sinks all lie in
# the region, joins the region's group. The SRAMs stand outside the group, so
# group_inserted_cells alone kept such a buffer on VDD and moved it below the
# region, 775 um from its sinks (r19: 243 ps of clock slew at typical).
set group [$block findGroup VDD_SW]
foreach {iterm root} $sram_clocks {
  set sram   [$iterm getInst]
  set driver [[$iterm getNet] getFirstOutput]
  if {![string match u_canceller.* [$sram getName]] || $driver eq "NULL"} {
    continue
  }
  set buffer [$driver getInst]
  if {[$buffer getGroup] eq $group} {
    continue
  }
  set outside 0
  foreach sink [[$iterm getNet] getITerms] {
    set load [$sink getInst]
    if {[$sink isInputSignal] && $load ne $sram && [$load getGroup] ne $group
        && ![string match clkload* [$load getName]]} {
      incr outside
    }
  }
  if {$outside == 0} {
    $group addInst $buffer
    puts "SRAM clock [$sram getName]: leaf buffer [$buffer getName] joins VDD_SW"
  }
}

# The canceller's subtree lies behind the domain clock gates on VDD. Its
# buffers join the VDD_SW group by their loads before legalization. The
# tree's dummy loads (clkload*) drive nothing, so group_inserted_cells never
# takes them in, nor any buffer above one: in r21 the canceller's upper tree
# stayed on VDD below the region, with wires of up to 800 um into it. A tree
# buffer whose other loads all lie in the group joins first, with its dummy
# loads.
set joined 1
set clock_buffers 0
while {$joined > 0} {
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [llength [[$output getNet] getBTerms]] > 0} {
      continue
    }
    set inside  0
    set dummies {}
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set sink [$load getInst]
      if {[string match clkload* [$sink getName]]} {
        if {[$sink getGroup] eq "NULL"} {
          lappend dummies $sink
        }
      } elseif {[$sink getGroup] eq $group} {
        incr inside
      } else {
        set inside 0
        break
      }
    }
    if {$inside > 0} {
      $group addInst $inst
      foreach dummy $dummies {
        $group addInst $dummy
      }
      incr joined
    }
  }
  incr clock_buffers $joined
}
puts "Clock buffers joined to VDD_SW by their loads: $clock_buffers"
group_inserted_cells
legalize_bands -max_displacement {1000 600}
connect_band_supplies

# A tree buffer with loads on both sides of the region's edge stays on VDD
# and is legalized below the region, while its region loads stay where they
# are (r21: clknet_7_111_0 ran 800 um up to two registers, 174 ps of clock
# slew at typical). Such loads get a repeater of their own inside the region.
set group     [$block findGroup VDD_SW]
set repeaters 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set source [$driver getInst]
  if {![string match clkbuf_* [$source getName]] || [$source getGroup] eq $group} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set loads {}
  set sum_x 0
  set sum_y 0
  set far 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] getGroup] ne $group} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    incr sum_x $x
    incr sum_y $y
    set far [expr {max($far, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  if {[llength $loads] == 0 || $far < [to_dbu 100.0]} {
    continue
  }
  set count [llength $loads]
  set first [lindex [$net getITerms] 0]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getGroup] eq $group} {
      set first $iterm
      break
    }
  }
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
    -location [list [to_microns [expr {$sum_x / $count}]] [to_microns [expr {$sum_y / $count}]]] \
    -buffer_name clock_region_repeater_$repeaters
  set repeater [[[$first getNet] getFirstOutput] getInst]
  if {$repeater eq $source} {
    error "no repeater inserted on [$net getName]"
  }
  $group addInst $repeater
  incr repeaters
}
puts "Clock repeaters inside the region: $repeaters"
if {$repeaters > 0} {
  legalize_bands -max_displacement {1000 600}
  connect_band_supplies
}

# ------------------------------------------------------------------------------
# Port budgets from the built tree, then repair at both corners
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(SDC)
read_sdc $::env(TREE_SDC)
estimate_parasitics -placement

repair_timing -setup -setup_margin 0.0 -max_passes 2000 -repair_tns 100
remove_buffer_chains
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -max_passes 500 -repair_tns 100 -skip_buffering
# Hold is repaired on estimated wires, and the routed wires differ: with a
# margin of 0.03 ns the routed r16 missed hold by up to 0.55 ns at the fast
# corner. The margin is 0.1 ns; misses beyond it are left to the ECO stage.
repair_timing -hold  -hold_margin 0.1 -max_buffer_percent 20
group_inserted_cells
legalize_bands -max_displacement {1000 600}
connect_band_supplies
optimize_mirroring
check_placement -verbose

write_checkpoint cts

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
set report $out_dir/cts_timing.rpt
report_worst_slack -max -digits 3 >  $report
report_tns -max -digits 3                     >> $report
report_worst_slack -min -digits 3 >> $report
report_clock_skew                              >> $report
puts [read [open $report]]
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $out_dir/cts_paths.rpt
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 3 >> $out_dir/cts_paths.rpt
report_checks -path_delay min -corner fast -fields {fanout cap slew} -digits 3 >> $out_dir/cts_paths.rpt
