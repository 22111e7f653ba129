# ==============================================================================
# place.tcl
# Design repair and detailed placement
# ==============================================================================

source [file dirname [info script]]/common.tcl
read_checkpoint $::env(IN_DB)
source [file dirname [info script]]/place_procs.tcl

set ::MODE func_on
read_sdc $::env(SDC)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dfrbp_1 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_buf_1}

# ------------------------------------------------------------------------------
# Repair and detailed placement
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
group_inserted_cells
clamps_beside_region
legalize_bands -max_displacement {1000 600}
connect_band_supplies
optimize_mirroring
check_placement -verbose

write_checkpoint place
write_def $out_dir/place.def
