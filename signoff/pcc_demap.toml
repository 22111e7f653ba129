# ============================================================================
# pcc_demap.toml
# Sign-off configuration of pcc_demap
# ============================================================================

include = "signoff/pcc_demap.limits.toml"
design  = "design.json"

[files]
synth = "build/pcc_demap/synth.v"
odb   = "build/pcc_demap/final.odb"
gds   = "build/pcc_demap/final.gds"

# SRAMs
[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Modes
[[mode]]
name = "func_on"
sdc  = ["constraints/pcc_demap_func.sdc"]
vars = { MODE = "func_on" }

[[mode]]
name = "func_off"
sdc  = ["constraints/pcc_demap_func.sdc"]
vars = { MODE = "func_off" }

[[mode]]
name = "shift"
sdc  = ["constraints/pcc_demap_shift.sdc"]
vars = { MODE = "shift" }
