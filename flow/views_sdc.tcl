# ==============================================================================
# views_sdc.tcl
# Constraints of one mode, resolved for chip timing
# ==============================================================================

set view_dir $::env(VIEW_DIR)
set mode     $::env(MODE)
set_thread_count $::env(THREADS)

# The port budgets count from the mean clock arrival, which is taken on the
# slow corner's parasitics, as sign-off takes it.
read_db $view_dir/pcc_demap_views.odb
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
read_spef $view_dir/pcc_demap_slow.spef

set ::MODE $mode
set ::clock_tree_built 1
if {$mode eq "shift"} {
  read_sdc constraints/pcc_demap_shift.sdc
} else {
  read_sdc constraints/pcc_demap_func.sdc
  read_sdc constraints/pcc_demap_func_tree.sdc
}
write_sdc -no_timestamp $view_dir/pcc_demap_$mode.sdc
