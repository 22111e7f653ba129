# ==============================================================================
# route.tcl
# Global routing, fill and detailed routing
# ==============================================================================

source [file dirname [info script]]/common.tcl
read_checkpoint $::env(IN_DB)
source [file dirname [info script]]/place_procs.tcl

set ::MODE func_on
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_sdc $::env(TREE_SDC)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dfrbp_1 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}

# ------------------------------------------------------------------------------
# Diodes at the SRAM pins
# ------------------------------------------------------------------------------

# The SRAM abstracts carry no antenna values, so each SRAM input gets a diode
# beside its pin and each gate that an SRAM output drives gets one beside it.
proc place_sram_diodes {} {
  set block  [ord::get_db_block]
  set diode  [[ord::get_db] findMaster sg13g2_antennanp]
  set region [lindex [[$block findRegion VDD_SW] getBoundaries] 0]
  set group  [$block findGroup VDD_SW]
  set count  0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set targets {}
      if {[$iterm isInputSignal]} {
        lappend targets $iterm
      } else {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
            lappend targets $load
          }
        }
      }
      foreach target $targets {
        set box  [$target getBBox]
        set name "sram_diode_$count"
        set cell [odb::dbInst_create $block $diode $name]
        [$cell findITerm A] connect $net
        set y [expr {[$box yMin] - [to_dbu 4.0]}]
        $cell setLocation [$box xMin] $y
        $cell setPlacementStatus PLACED
        # The SRAMs themselves belong to no group, so a diode takes the
        # supply band it stands in.
        if {$y >= [$region yMin]} {
          $group addInst $cell
        }
        incr count
      }
    }
  }
  puts "SRAM diodes: $count"
  return $count
}

# A port's wire reaches into the core from the die edge, and in r16 most of
# the nets over the antenna ratio were input port wires into their first
# gate (bus_in_data[11] read 296 against 200). Each input port's net gets one
# diode beside the gate nearest to the port, which serves every gate on the
# net; clock ports feed their tree's root buffer and are left out.
proc place_port_diodes {} {
  set block  [ord::get_db_block]
  set diode  [[ord::get_db] findMaster sg13g2_antennanp]
  set group  [$block findGroup VDD_SW]
  set count  0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk_core clk_ring}} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found px py
    set nearest NULL
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} {
        continue
      }
      set box [$load getBBox]
      set d   [expr {abs([$box xMin] - $px) + abs([$box yMin] - $py)}]
      if {$nearest eq "NULL" || $d < $distance} {
        set nearest  $load
        set distance $d
      }
    }
    if {$nearest eq "NULL"} {
      continue
    }
    set box  [$nearest getBBox]
    set cell [odb::dbInst_create $block $diode "port_diode_$count"]
    [$cell findITerm A] connect $net
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
    if {[[$nearest getInst] getGroup] eq $group} {
      $group addInst $cell
    }
    incr count
  }
  puts "Port diodes: $count"
}

place_sram_diodes
place_port_diodes
legalize_bands -max_displacement {1000 600}
connect_band_supplies

# ------------------------------------------------------------------------------
# Global routing and antennas
# ------------------------------------------------------------------------------

# Lower Metal2 and Metal3 capacity keeps room for pin access.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
# Ten rounds of rip-up: in r16t the full fifty took 35 minutes and left the
# overflow where it was.
global_route -congestion_report_file $out_dir/congestion.rpt -allow_congestion \
  -congestion_iterations 10 -verbose
write_checkpoint groute

estimate_parasitics -global_routing
set report $out_dir/groute_timing.rpt
report_worst_slack -max -digits 3 >  $report
report_tns -max -digits 3                     >> $report
report_worst_slack -min -digits 3 >> $report
puts [read [open $report]]

# No antenna repair on the global routes: at this size one round of
# repair_antennas did not end in 3 h 25 min (record r11), the checker
# rebuilding every net's wire polygons. The routed wires are checked instead,
# and the antenna stage repairs what that check finds.
check_placement -verbose

# ------------------------------------------------------------------------------
# Fill and detailed routing
# ------------------------------------------------------------------------------

# Fill without decap cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_band_supplies

# The router stops after 12 rounds of repair, with what is left listed in
# route_drc.rpt.
detailed_route \
  -output_drc $out_dir/route_drc.rpt \
  -droute_end_iter 12 \
  -save_guide_updates \
  -verbose 1

write_checkpoint route

check_antennas -report_file $out_dir/route_antenna.rpt

# ------------------------------------------------------------------------------
# Routed parasitics and timing
# ------------------------------------------------------------------------------

# Extraction drops the router's patches from the session's database, so it
# runs after the checkpoint is written. The SPEF serves the ECO stage.
if {[catch {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  write_spef $out_dir/route.spef
  read_spef $out_dir/route.spef
  set report $out_dir/route_timing.rpt
  report_worst_slack -max -digits 3 >  $report
  report_tns -max -digits 3                     >> $report
  report_worst_slack -min -digits 3 >> $report
  puts [read [open $report]]
  report_checks -path_delay max -corner slow -group_path_count 20 -format end > $out_dir/route_paths.rpt
  report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 3 >> $out_dir/route_paths.rpt
  report_checks -path_delay min -corner fast -group_path_count 20 -format end >> $out_dir/route_paths.rpt
  report_checks -path_delay min -corner fast -fields {fanout cap slew} -digits 3 >> $out_dir/route_paths.rpt
} message]} {
  puts "Routed extraction failed: $message"
}
