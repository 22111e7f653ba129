# ==============================================================================
# common.tcl
# Libraries, corners and checkpoints shared by the stages
# ==============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set stdcell_dir  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams        {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set out_dir      $::env(OUT_DIR)
file mkdir $out_dir

set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# The kit characterizes the fast SRAM views at -55 C, not at the cells' -40 C,
# so the fast corner mixes the two temperatures.
define_corners slow fast
read_liberty -corner slow $stdcell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $stdcell_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram $srams {
  read_liberty -corner slow $sram_dir/lib/${sram}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
}

proc read_libraries {} {
  global platform_dir sram_dir srams
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach sram $srams {
    read_lef $sram_dir/lef/$sram.lef
  }
}

# ------------------------------------------------------------------------------
# Checkpoints
# ------------------------------------------------------------------------------

proc read_checkpoint {path} {
  global platform_dir
  read_db $path
  source $platform_dir/setRC.tcl
}

proc write_checkpoint {stage} {
  global out_dir
  write_db $out_dir/$stage.odb
}

proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDefUnits])}]
}

proc to_microns {dbu_value} {
  return [expr {$dbu_value / double([[ord::get_db_block] getDefUnits])}]
}
