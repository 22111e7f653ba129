# ==============================================================================
# views_netlist.tcl
# Netlists of the routed block, with and without supplies
# ==============================================================================

set view_dir $::env(VIEW_DIR)
set_thread_count $::env(THREADS)
read_db $view_dir/pcc_demap_views.odb

# Fill cells carry no logic, so only the netlist with supplies keeps them.
set fill_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend fill_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $fill_masters $view_dir/pcc_demap.v
write_verilog -include_pwr_gnd $view_dir/pcc_demap_supplies.v
