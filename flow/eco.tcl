# ==============================================================================
# eco.tcl
# Slew, setup and hold repair on the routed design, rerouted incrementally
# ==============================================================================

source [file dirname [info script]]/common.tcl
read_checkpoint $::env(IN_DB)
source [file dirname [info script]]/place_procs.tcl

set ::MODE func_on
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_sdc $::env(TREE_SDC)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dfrbp_1 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_buf_1}

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Parasitics of the routed wires
# ------------------------------------------------------------------------------

# Extraction drops the router's patches from the session's database, so the
# routed parasitics come from the route stage's SPEF, and the repaired wires
# are extracted only after the checkpoint is written.
proc extract_routed {name} {
  global platform_dir out_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  write_spef $out_dir/$name.spef
  read_spef $out_dir/$name.spef
}

proc timing_summary {file} {
  close [open $file w]
  foreach corner {slow fast} {
    set handle [open $file a]
    puts $handle "$corner corner"
    close $handle
    report_checks -path_delay max -corner $corner -format end -group_path_count 1 >> $file
    report_checks -path_delay min -corner $corner -format end -group_path_count 1 >> $file
  }
  report_worst_slack -max -digits 3 >> $file
  report_worst_slack -min -digits 3 >> $file
  report_tns -max -digits 3 >> $file
  puts [read [open $file]]
}

read_spef $::env(IN_SPEF)
timing_summary $out_dir/eco_before_timing.rpt

# ------------------------------------------------------------------------------
# Procedures of each round
# ------------------------------------------------------------------------------

# A net whose pins change or whose cells move is rerouted; every other net
# keeps its detailed wires.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$inst getMaster] getName]:[[$iterm getMTerm] getName]:[$inst getLocation]:[$inst getOrient]"
  }
  return [lsort $pins]
}

# Every cell that exists now is held where it is, so that detailed placement
# moves only what the round adds or resizes. Left free, legalization shifted
# cells all over the block and undid the clock-tree stage's mirroring (a
# trial on r18's tree: 100,977 nets changed).
proc start_round {} {
  global before held_at
  set block [ord::get_db_block]
  array unset before
  array unset held_at
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      set before([$net getName]) [net_pins $net]
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      set held_at([$inst getName]) "[[$inst getMaster] getName] [$inst getLocation]"
    }
  }
  global_route -start_incremental
}

proc finish_round {round} {
  global before held_at out_dir
  set block [ord::get_db_block]
  group_inserted_cells
  set locked {}
  foreach name [array names held_at] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && "[[$inst getMaster] getName] [$inst getLocation]" eq $held_at($name)} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  legalize_bands -max_displacement {1000 600}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  connect_band_supplies

  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set name [$net getName]
    if {[info exists before($name)] && $before($name) eq [net_pins $net]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  puts "Round $round: nets to reroute: $rerouted"

  global_route -end_incremental -congestion_report_file $out_dir/eco_congestion_$round.rpt -allow_congestion
  detailed_route \
    -output_drc $out_dir/eco_drc_$round.rpt \
    -droute_end_iter 12 \
    -save_guide_updates \
    -verbose 1
}

# A diode beside each gate that the routed check found over the antenna
# ratio, on the gate's own net. A gate on VDD whose net comes from VDD_SW is
# a clamp input, so its diode goes into the region's lowest row at the same
# x: a VDD_SW net reaches no VDD cell but its clamp (r24 put one beside a
# clamp, and the structure check failed).
proc antenna_diodes {report_file round} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set group [$block findGroup VDD_SW]
  set region [lindex [[$block findRegion VDD_SW] getBoundaries] 0]
  set into_region 0
  set pins  {}
  set net   ""
  set pin   ""
  set report [open $report_file]
  while {[gets $report line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match *VIOLATED* $line] && $pin ne ""} {
      dict set pins $pin 1
    }
  }
  close $report
  set count 0
  foreach pin [dict keys $pins] {
    set slash [string last / $pin]
    set inst  [$block findInst [string map {\\ ""} [string range $pin 0 [expr {$slash - 1}]]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    }
    if {$inst eq "NULL"} {
      error "antenna report names an unknown instance in $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    set cell  [odb::dbInst_create $block $diode "antenna_diode_${round}_$count"]
    [$cell findITerm A] connect [$iterm getNet]
    $cell setLocation {*}[$inst getLocation]
    $cell setPlacementStatus PLACED
    if {[$inst getGroup] eq $group} {
      $group addInst $cell
    } elseif {[in_group_driver $cell $group]} {
      $cell setLocation [lindex [$inst getLocation] 0] [$region yMin]
      $group addInst $cell
      incr into_region
    }
    incr count
  }
  puts "Round $round: antenna diodes: $count ($into_region into VDD_SW beside a clamp)"
  return $count
}

# ------------------------------------------------------------------------------
# Clock of the sample path's output registers
# ------------------------------------------------------------------------------

# The sample path's output registers drive the dem_smp ports, whose budgets
# count from the mean clock arrival; the sign-off holds registers at ports
# within 0.5 ns of that mean. Up to r27 they also took the paths from
# pwr_iso_en through the echo's clamps and were aimed at 0.3 ns after the
# mean; r27 still missed those paths by 0.966 ns. The echo is now registered
# after its clamps (the sample path's echo register), so these registers
# take only register paths and are aimed at the mean itself (OFFSET 0). The
# tree put them 0.5 ns before the mean in r25 and 0.51 to 0.65 ns after it in
# r26. Each of their leaf nets is moved by what its own arrival needs. The
# registers' latest clock arrival on a leaf is timed on the routed
# parasitics against the mean clock arrival of the SDC's port budgets
# (mean_clock_arrival, slow corner). A leaf earlier than the
# mean plus OFFSET less 0.1 ns gets the delay gate (of three, each with a
# buffer) that brings it nearest the mean plus OFFSET, within LIMIT. One
# later than the mean plus LIMIT gets a buffer fed from the lowest level of
# the tree, of the four above its leaf, that brings it within LIMIT, so that
# the new wire joins the tree where it is shortest. Otherwise it keeps its
# leaf. Only these registers move onto the new net, and the other sinks of
# each leaf keep theirs. New nets are timed without wire parasitics here, so
# LIMIT keeps a margin below 0.5 ns, and the stage's own extraction reports
# them at the end.
proc clock_mean {clock} {
  if {[catch {mean_clock_arrival $clock} mean]} {
    set mean [mean_clock_arrival $clock slow]
  }
  return $mean
}

proc sta_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    set pin [sta::find_pin [string map {\\ ""} $name]]
  }
  if {$pin eq "NULL" || $pin eq ""} {
    error "pin $name not found by the timer"
  }
  return $pin
}

proc latest_clock_arrival {pins} {
  set latest ""
  foreach pin $pins {
    set inst [$pin getInst]
    set arrival [get_property [sta_pin "[$inst getName]/CLK"] arrival_max_rise]
    if {$arrival eq "" || [string match *INF* $arrival]} {
      error "no clock arrival at [$inst getName]/CLK"
    }
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

# The net that feeds the driver of NET (its input net), or NULL
proc net_above {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"
            && [[$input getNet] getSigType] eq "CLOCK"} {
          return [$input getNet]
        }
      }
    }
  }
  return NULL
}

proc move_clock_pins {pins net} {
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
}

proc clock_to_mean {pattern offset limit} {
  global out_dir
  set block [ord::get_db_block]
  set by_net [dict create]
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      set clk [$inst findITerm CLK]
      dict lappend by_net [[$clk getNet] getName] $clk
    }
  }
  if {[dict size $by_net] == 0} {
    error "no register matches $pattern for the clock move"
  }
  set mean   [clock_mean clk_core]
  set target [expr {$mean + $offset}]
  set table  [open $out_dir/eco_clock_move.txt w]
  puts $table "Clock move of $pattern: slow corner, routed parasitics, new nets without wires"
  puts $table [format "mean clock arrival of clk_core %.3f ns, target %.3f ns, at most %.3f ns" \
    $mean $target [expr {$mean + $limit}]]
  puts $table [format "%-36s %5s %8s %-26s %8s %8s" leaf regs before kept after offset]
  set count 0
  set moved 0
  dict for {net_name pins} $by_net {
    set leaf   [$block findNet $net_name]
    set before [latest_clock_arrival $pins]
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      lassign [[$pin getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set at_x [expr {$sum_x / [llength $pins]}]
    set at_y [expr {$sum_y / [llength $pins]}]
    set best         none
    set best_arrival $before
    set cells        {}
    set nets         {}
    if {$before < $target - 0.1} {
      # Later: a delay gate and a buffer from the leaf net
      set mid   [odb::dbNet_create $block skew_mid_$count]
      set late  [odb::dbNet_create $block skew_clk_$count]
      $mid setSigType CLOCK
      $late setSigType CLOCK
      set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd1_1] skew_delay_$count]
      set drive [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] skew_drive_$count]
      [$delay findITerm A] connect $leaf
      [$delay findITerm X] connect $mid
      [$drive findITerm A] connect $mid
      [$drive findITerm X] connect $late
      set cells [list $delay $drive]
      set nets  [list $mid $late]
      move_clock_pins $pins $late
      foreach master {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
        $delay swapMaster [[ord::get_db] findMaster $master]
        set arrival [latest_clock_arrival $pins]
        if {$arrival <= $mean + $limit && abs($arrival - $target) < abs($best_arrival - $target)} {
          set best $master
          set best_arrival $arrival
        }
      }
      if {$best ne "none"} {
        $delay swapMaster [[ord::get_db] findMaster $best]
      }
    } elseif {$before > $mean + $limit} {
      # Earlier: a buffer fed from one or two levels up the tree
      set early [odb::dbNet_create $block skew_clk_$count]
      $early setSigType CLOCK
      set drive [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] skew_drive_$count]
      [$drive findITerm X] connect $early
      set cells [list $drive]
      set nets  [list $early]
      move_clock_pins $pins $early
      set source $leaf
      set best_source NULL
      foreach level {1 2 3 4} {
        set source [net_above $source]
        if {$source eq "NULL"} {
          break
        }
        [$drive findITerm A] connect $source
        set arrival [latest_clock_arrival $pins]
        puts $table [format "  %-34s level %d above: %s gives %.3f" $net_name $level [$source getName] $arrival]
        [$drive findITerm A] disconnect
        if {$arrival <= $mean + $limit} {
          set best "buf_8 from [$source getName]"
          set best_arrival $arrival
          set best_source $source
          break
        }
      }
      if {$best_source ne "NULL"} {
        [$drive findITerm A] connect $best_source
      }
    }
    if {$best eq "none"} {
      if {[llength $cells] > 0} {
        move_clock_pins $pins $leaf
        foreach cell $cells {
          odb::dbInst_destroy $cell
        }
        foreach net $nets {
          odb::dbNet_destroy $net
        }
      }
    } else {
      foreach cell $cells {
        $cell setLocation $at_x $at_y
        $cell setPlacementStatus PLACED
      }
      incr count
      incr moved [llength $pins]
    }
    set after [latest_clock_arrival $pins]
    puts $table [format "%-36s %5d %8.3f %-26s %8.3f %8.3f" $net_name [llength $pins] $before \
      [string range $best 0 25] $after [expr {$after - $mean}]]
  }
  close $table
  puts [read [open $out_dir/eco_clock_move.txt]]
  puts "Clock move: $moved registers of $pattern on $count new nets"
}

# After the repair rounds, the register of the pattern furthest from the
# mean, on the stage's own extraction, with a warning beyond LIMIT. This is
# a report for the run record; the sign-off's clocks check judges the bound.
proc clock_move_report {pattern limit} {
  global out_dir
  set block [ord::get_db_block]
  set mean  [clock_mean clk_core]
  set table [open $out_dir/eco_clock_move.txt a]
  puts $table [format "After the ECO stage, extracted: mean %.3f ns" $mean]
  set worst 0.0
  set worst_name ""
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      set arrival [latest_clock_arrival [list [$inst findITerm CLK]]]
      if {abs($arrival - $mean) > abs($worst)} {
        set worst [expr {$arrival - $mean}]
        set worst_name [$inst getName]
      }
    }
  }
  puts $table [format "furthest from the mean: %s at %+.3f ns" $worst_name $worst]
  close $table
  puts [read [open $out_dir/eco_clock_move.txt]]
  if {abs($worst) > $limit} {
    puts [format "WARNING clock move: %s is %+.3f ns from the mean clock arrival, beyond %.3f ns" $worst_name $worst $limit]
  }
}

# ------------------------------------------------------------------------------
# Register clock pins on clock-tree trunk nets
# ------------------------------------------------------------------------------

# The tree left a register's clock pin on a trunk net that also drives leaf
# buffers, 0.24 pF of wire across 750 um (u_demapper.token_last[1]_reg in
# r26, 173 ps at typical against 150 ps, 0.204 ns at the slow corner). Such
# a pin with a slew above SLEW_LIMIT at the slow corner (this stage times no
# typical corner) moves to the nearest leaf net of the same tree that drives
# fewer than FANOUT_LIMIT pins (r27's limit of 0.15 ns moved a pin of
# 0.153 ns onto a leaf that then drove 9) (the name that clock tree synthesis gives its
# buffers after the level or leaf number) and of the same supply region.
proc tree_name {buffer} {
  return [regsub {^clkbuf_(leaf_[0-9]+_|([0-9]+_)+_?(f_)?)} $buffer ""]
}

proc leaf_clock_pins {slew_limit fanout_limit} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
      lappend leaves $inst
    }
  }
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set buffers 0
    set registers {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[string match clkbuf_* [$inst getName]]} {
        incr buffers
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
        lappend registers $iterm
      }
    }
    if {$driver eq "" || $buffers == 0 || [llength $registers] == 0
        || ![string match clkbuf_* [$driver getName]]} {
      continue
    }
    set tree [tree_name [$driver getName]]
    foreach iterm $registers {
      set inst [$iterm getInst]
      set slew [get_property [sta_pin "[$inst getName]/CLK"] slew_max_rise]
      if {$slew < $slew_limit} {
        continue
      }
      lassign [$inst getLocation] x y
      set nearest ""
      set distance 0
      foreach leaf $leaves {
        if {[tree_name [$leaf getName]] ne $tree || [$leaf getGroup] ne [$inst getGroup]
            || [llength [[[$leaf findITerm X] getNet] getITerms]] > $fanout_limit} {
          continue
        }
        lassign [$leaf getLocation] leaf_x leaf_y
        set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $d < $distance} {
          set nearest $leaf
          set distance $d
        }
      }
      if {$nearest eq ""} {
        error "no leaf buffer of [$driver getName]'s tree for [$inst getName]"
      }
      $iterm disconnect
      $iterm connect [[$nearest findITerm X] getNet]
      puts [format "Clock pin %s/CLK (slew %.3f ns): from trunk net %s to leaf %s, %.1f um away" \
        [$inst getName] $slew [$net getName] [$nearest getName] [to_microns $distance]]
      incr moved
    }
  }
  puts "Register clock pins moved from trunk to leaf nets: $moved"
}

# ------------------------------------------------------------------------------
# Clock nets over the fanout limit
# ------------------------------------------------------------------------------

# Liberty allows 8 loads on every IHP cell, clock buffers included, and r27's
# tree left a root buffer of a lane's filter clock driving 16. A clock buffer
# with more loads than LIMIT gets copies beside it, fed from its own input
# net, and its loads are shared out in groups of at most LIMIT by their x.
# The copies add no level to the tree.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $x $y $iterm]
      }
    }
    if {$driver eq "" || [llength $loads] <= $limit} {
      continue
    }
    set buffer [$driver getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
      puts "WARNING clock net [$net getName] drives [llength $loads] loads from [[$buffer getMaster] getName], not split"
      continue
    }
    set input [[$buffer findITerm A] getNet]
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {([llength $loads] + $limit - 1) / $limit}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set group 1} {$group < $groups} {incr group} {
      set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set name "[$buffer getName]_copy_$group"
      set copy [odb::dbInst_create $block [$buffer getMaster] $name]
      set copy_net [odb::dbNet_create $block "[$net getName]_copy_$group"]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect $input
      [$copy findITerm X] connect $copy_net
      set sum_x 0
      set sum_y 0
      foreach member $members {
        lassign $member x y iterm
        $iterm disconnect
        $iterm connect $copy_net
        incr sum_x $x
        incr sum_y $y
      }
      $copy setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $copy setPlacementStatus PLACED
      if {[$buffer getGroup] ne "NULL"} {
        [$buffer getGroup] addInst $copy
      }
    }
    puts [format "Clock net %s: %d loads shared among %s and %d copies" \
      [$net getName] [llength $loads] [$buffer getName] [expr {$groups - 1}]]
    incr split
  }
  puts "Clock nets split for fanout: $split"
}

# ------------------------------------------------------------------------------
# SRAM pin buffers removed by later repair
# ------------------------------------------------------------------------------

# The repair stage's buffer at each SRAM pin (flow/repair.tcl) may be removed
# by the clock-tree stage's setup repair, which left 260 of 272 in r25 and
# broke an LLR data output's load limit again. Each pin of the same kinds
# whose net holds neither such a buffer nor another buffer or delay cell
# within 60 um (the SRAM's halo is 20 um) gets one back.
proc restore_pin_buffers {} {
  set block    [ord::get_db_block]
  set group    [$block findGroup VDD_SW]
  set restored 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    if {[string match u_residual_table.* $name]} {
      set patterns {A_DIN* A_ADDR* A_DOUT*}
    } elseif {[string match u_llr_buffer.* $name]} {
      set patterns {A_DIN* A_DOUT*}
    } elseif {[string match u_canceller.u_replica_window.* $name]} {
      set patterns {A_DOUT*}
    } else {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set matched 0
      foreach pattern $patterns {
        if {[string match $pattern $pin]} {
          set matched 1
        }
      }
      if {!$matched || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[llength [$net getITerms]] < 2} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        error "no shape for SRAM pin $name/$pin"
      }
      set buffered 0
      foreach other [$net getITerms] {
        set cell [$other getInst]
        lassign [$cell getLocation] cell_x cell_y
        if {[string match sram_pin_buffer_* [$cell getName]]
            || ([regexp {^sg13g2_(buf|dlygate)} [[$cell getMaster] getName]]
                && abs($cell_x - $x) + abs($cell_y - $y) < [to_dbu 60])} {
          set buffered 1
        }
      }
      if {$buffered} {
        continue
      }
      set location [list [to_microns $x] [to_microns $y]]
      set label    sram_pin_buffer_[string map {\\ "" [ _ ] _ . _ / _} "${name}_$pin"]
      if {[string match A_DOUT* $pin]} {
        insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -location $location -buffer_name $label
      } else {
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [sta::find_pin "$name/$pin"]] \
          -location $location -buffer_name $label
      }
      incr restored
    }
  }
  foreach buffer [$block getInsts] {
    if {[string match sram_pin_buffer_u_canceller_* [$buffer getName]] && [$buffer getGroup] eq "NULL"} {
      $group addInst $buffer
    }
  }
  puts "SRAM pin buffers restored: $restored, now [llength [get_cells sram_pin_buffer_*]]"
}

# ------------------------------------------------------------------------------
# Hold of the clk_ring chains' scan inputs in shift
# ------------------------------------------------------------------------------

# Chains 3 and 7 shift on clk_ring, and shift times their scan inputs on it.
# Only port buffers lie between scan_in and the first flip-flop, and r31's
# clock-tree database, timed in shift on placement parasitics, met hold there
# by only +0.184 ns (scan_in[3]) and missed it by 0.113 ns (scan_in[7]) at
# the fast corner. Hold repair here runs in func_on, where these paths have
# no hold check, so each gets a delay gate beside its flip-flop's scan pin.
# On that database the gates give +0.458 and +0.124 ns, and setup in shift
# keeps over 21 ns.
proc scan_input_delays {ports cell} {
  set block [ord::get_db_block]
  set count 0
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "scan input $port not found"
    }
    set nets [list [$bterm getNet]]
    set target "NULL"
    for {set depth 0} {$depth < 8 && $target eq "NULL"} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[[$iterm getMTerm] getName] eq "SCD"} {
            set target $iterm
          } elseif {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
            lappend next [[$inst findITerm X] getNet]
          }
        }
      }
      set nets $next
    }
    if {$target eq "NULL"} {
      error "no scan flip-flop found behind $port"
    }
    set inst [$target getInst]
    lassign [$target getAvgXY] found x y
    if {!$found} {
      error "no shape for [$inst getName]/SCD"
    }
    set label scan_hold_gate_[string map {[ "" ] ""} $port]
    set inserted [insert_buffer -buffer_cell $cell -load_pins [list [sta_pin "[$inst getName]/SCD"]] \
      -location [list [to_microns $x] [to_microns $y]] -buffer_name $label]
    set gate [$block findInst [get_full_name $inserted]]
    if {$gate eq "NULL"} {
      error "delay gate $label not found after its insertion"
    }
    set group [$inst getGroup]
    if {$group ne "NULL" && [$gate getGroup] eq "NULL"} {
      $group addInst $gate
    }
    puts "Scan input $port: [$gate getName] ($cell) before [$inst getName]/SCD"
    incr count
  }
  return $count
}

# ------------------------------------------------------------------------------
# Round 1: antennas of the route stage, later clock, slew, setup and hold
# ------------------------------------------------------------------------------

remove_fillers
start_round
antenna_diodes $::env(IN_ANTENNA) 1
clock_to_mean {u_sample_path.dem_smp_*_reg} 0.0 0.42
leaf_clock_pins 0.17 8
split_clock_fanout 8
restore_pin_buffers
scan_input_delays {scan_in[3] scan_in[7]} sg13g2_dlygate4sd3_1

# Pin swaps are left out: a swapped net no longer matches its SPEF, and the
# repair then read it without wire load and overstated its gain.
set_max_transition 0.6 [current_design]
repair_design -slew_margin 0 -cap_margin 0
repair_timing -setup -setup_margin 0.0 -max_passes 500 -repair_tns 100 -skip_pin_swap
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
finish_round 1

# ------------------------------------------------------------------------------
# Round 1b: setup on the routed parasitics, by sizing
# ------------------------------------------------------------------------------

# Round 1 repairs setup with its new nets unextracted, and r28 left 2
# endpoints 0.023 ns short at the sign-off (u_residual_table.result_bank_reg
# into u_demapper.residual_high, with a weak buffer on 0.1 pF). The routed
# round is extracted again and its setup misses are sized up, with no new
# buffers and the hold gates kept, so that few nets change.
extract_routed eco_round1
start_round
set hold_gates [get_cells hold*]
set_dont_touch $hold_gates
repair_timing -setup -setup_margin 0.05 -max_passes 200 -repair_tns 100 \
  -skip_pin_swap -skip_buffering -skip_gate_cloning -skip_buffer_removal
unset_dont_touch $hold_gates
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 1
finish_round 1b

# ------------------------------------------------------------------------------
# Round 2: antennas of the new wires
# ------------------------------------------------------------------------------

check_antennas -report_file $out_dir/eco_antenna_1.rpt
start_round
if {[antenna_diodes $out_dir/eco_antenna_1.rpt 2] > 0} {
  finish_round 2
} else {
  global_route -end_incremental -allow_congestion
}

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_band_supplies
write_checkpoint eco

extract_routed eco_after
timing_summary $out_dir/eco_timing.rpt
clock_move_report {u_sample_path.dem_smp_*_reg} 0.5
check_antennas -report_file $out_dir/eco_antenna.rpt
puts "SRAM pin buffers after the ECO stage: [llength [get_cells sram_pin_buffer_*]]"
