# ==============================================================================
# repair.tcl
# Setup repair on the placed design, reports at both corners
# ==============================================================================

source [file dirname [info script]]/common.tcl
read_checkpoint $::env(IN_DB)
source [file dirname [info script]]/place_procs.tcl

set ::MODE func_on
read_sdc $::env(SDC)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dfrbp_1 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_buf_1}

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

set block [ord::get_db_block]

# Every port that switches meets a buffer, so that the logic behind it sees
# the SDC's drive and load alone. buffer_ports leaves out the ports under case
# analysis, and CTS buffers the clock ports.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
foreach port [get_ports {scan_en test_mode scan_out*}] {
  set bterm [$block findBTerm [get_full_name $port]]
  set box   [$bterm getBBox]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [[$bterm getNet] getName] \
    -location [list [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]] \
    -buffer_name port_buffer_[regsub -all {[][]} [get_full_name $port] _]
}

# ------------------------------------------------------------------------------
# Drivers beside SRAM data pins
# ------------------------------------------------------------------------------

# Routed wires broke SRAM pin limits that the estimate kept: residual-table
# data inputs (0.619 ns against 0.595 ns, r21) and address inputs (0.873 ns,
# r24), data outputs of all three SRAM kinds (up to 86.9 fF against 64 fF,
# r21 and r24) and LLR data inputs (0.659 ns, r25). Each such pin gets its
# own buffer at the pin, so that the long wire hangs on a standard cell
# instead of the macro pin. A buffer beside a replica SRAM joins the VDD_SW
# group with it. Later repair passes may remove some (12 of 272 in r25), and
# the ECO stage puts them back.
set sram_pin_buffers 0
set sw_group [$block findGroup VDD_SW]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_residual_table.* $name]} {
    set patterns {A_DIN* A_ADDR* A_DOUT*}
  } elseif {[string match u_llr_buffer.* $name]} {
    set patterns {A_DIN* A_DOUT*}
  } elseif {[string match u_canceller.u_replica_window.* $name]} {
    set patterns {A_DOUT*}
  } else {
    continue
  }
  if {![[$inst getMaster] isBlock]} {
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
    set location [list [to_microns $x] [to_microns $y]]
    set label    sram_pin_buffer_[string map {\\ "" [ _ ] _ . _ / _} "${name}_$pin"]
    if {[string match A_DOUT* $pin]} {
      insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -location $location -buffer_name $label
    } else {
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [sta::find_pin "$name/$pin"]] \
        -location $location -buffer_name $label
    }
    incr sram_pin_buffers
  }
}

# insert_buffer appends a number to each name
set sw_buffers 0
foreach buffer [$block getInsts] {
  if {[string match sram_pin_buffer_u_canceller_* [$buffer getName]]} {
    $sw_group addInst $buffer
    incr sw_buffers
  }
}
if {$sw_buffers == 0} {
  error "no replica SRAM pin buffer found for the VDD_SW group"
}
puts "SRAM pin buffers: $sram_pin_buffers"
if {$sram_pin_buffers == 0} {
  error "no SRAM data pin found for its buffer"
}
legalize_bands -max_displacement {1000 600}
connect_band_supplies

# ------------------------------------------------------------------------------
# Setup repair at the slow corner
# ------------------------------------------------------------------------------

# Liberty allows 2.5 ns of slew. Placed paths lost 1 to 1.5 ns a stage where
# one-drive gates drove 0.14 pF of wire, which repair_timing left alone. A
# 0.6 ns limit makes the design repair upsize or buffer every such net.
estimate_parasitics -placement
set_max_transition 0.6 [current_design]
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 500
group_inserted_cells
legalize_bands -max_displacement {1000 600}
connect_band_supplies

estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -max_passes 2000 -repair_tns 100

# Repeater chains out, then sizing and pin swaps again without new buffers
remove_buffer_chains
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -max_passes 500 -repair_tns 100 -skip_buffering
group_inserted_cells
legalize_bands -max_displacement {1000 600}
connect_band_supplies
check_placement -verbose
puts "SRAM pin buffers after repair: [llength [get_cells sram_pin_buffer_*]]"

write_checkpoint repair

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
set report $out_dir/repair_timing.rpt
report_worst_slack -max -digits 3 >  $report
report_tns -max -digits 3                     >> $report
report_worst_slack -min -digits 3 >> $report
puts [read [open $report]]
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $out_dir/repair_paths.rpt
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 3 >> $out_dir/repair_paths.rpt
