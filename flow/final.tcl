# ==============================================================================
# final.tcl
# Routed database, DEF and reports for sign-off
# ==============================================================================

source [file dirname [info script]]/common.tcl
read_checkpoint $::env(IN_DB)
source [file dirname [info script]]/place_procs.tcl

# Supplies of every cell, fill included
connect_band_supplies
check_antennas -report_file $out_dir/antenna.rpt

write_checkpoint final
write_def $out_dir/final.def
