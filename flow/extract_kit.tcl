# ==============================================================================
# extract_kit.tcl
# Nominal parasitics of a routed database with the kit's cut resistances
# ==============================================================================

# A session of its own, since the detailed router refuses the wires that
# extraction leaves in a session's database (flow/parasitics.tcl).
set flow_dir [file dirname [info script]]
source $flow_dir/common.tcl
read_checkpoint $::env(IN_DB)
source $flow_dir/parasitics.tcl
extract_kit $::env(SPEF)
