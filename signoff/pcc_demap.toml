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

# Coverage exclusions
[[coverage.exclude]]
module = "noise_tracker"
text   = ["end else if (above_range) begin"]
reason = "the nearest-point distance of a 12-bit symbol to points of 12-bit radii stays below 4095^2, so sigma2 plus its step never passes 2^24 - 1"

[[coverage.exclude]]
module = "sincos_table"
text   = ["default: quarter_wave = 9'd0;"]
reason = "the index is a 6-bit offset or 64 less that offset, so it never passes 64"

# Scan stitched after placement
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flow/scan_chains.tcl stitches the chains by placement and adds an AND gate with test_mode on each always-on scan output"
