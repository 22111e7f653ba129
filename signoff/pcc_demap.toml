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

# ============================================================================
# Crossings
# ============================================================================

# Canceller reset request
[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_ring_n", "pwr_sw_rst_n"]
to     = ["u_power_control.core_hold_n_reg", "u_power_control.core_delay_n_reg"]
modes  = ["func_on", "func_off"]
reason = "the canceller reset request acts at once only while pwr_iso_en is high, when the clamps hold every reader at 0, or during rst_core_n, which resets each reader or its valid with it (pcc_demap ports and registers, section 4.2), and it is released while the request synchronizer, reset in the same instant, holds both flops at their reset value"

# Reset synchronizers
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_ring_n", "pwr_sw_rst_n"]
modes  = ["func_on", "func_off"]
reason = "every reset is asserted asynchronously and released through a synchronizer in each clock that uses it (pcc_demap ports and registers, section 4.1)"

# Toggle and level synchronizers
[[crossing]]
scheme = "synchroniser"
from   = ["u_aon_registers.write_toggle_reg", "u_canceller.u_registers.write_toggle_reg"]
reason = "write toggle of each ring node, synchronized into clk_core (pcc_demap ports and registers, section 3.4)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_aon_registers.status_request_reg", "u_aon_registers.status_ack_reg", "u_canceller.u_registers.status_request_reg", "u_canceller.u_registers.status_ack_reg"]
reason = "free-running status request and acknowledge toggles (pcc_demap ports and registers, section 3.4)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_power_control.core_release_n_reg", "u_power_control.ring_hold_n_reg"]
reason = "the clk_core and clk_ring halves of the canceller reset hand its release to each other, so that both sides of each register toggle leave reset together (pcc_demap ports and registers, section 4.1); the clk_core release flag falls with the caught request and rises only after the clk_core side has been in reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_power_control.core_clock_enable_reg"]
to     = ["u_power_control.u_ring_enable_sync.sync_stage1_reg"]
reason = "two-stage clk_ring copy of the registered clock enable, which enables the canceller's ring clock gate (pcc_demap specification, section 12)"

[[crossing]]
scheme = "synchroniser"
from   = ["pwr_iso_en"]
to     = ["u_ring_skip.u_ready_sync.sync_stage1_reg"]
reason = "the clamped ready of the canceller's node passes two clk_ring stages on VDD before ring_skip joins the node (pcc_demap specification, section 12)"

# Held by the power sequence
[[crossing]]
scheme = "static"
from   = ["pwr_iso_en"]
to     = ["u_ring_skip.stage_data[*]_reg"]
reason = "pwr_iso_en changes only while the ring is idle (pcc_demap ports and registers, section 4.3), so the node's read claim is 0 on both sides of the change and the clamped read data is never selected into the stage"

# Held data
[[crossing]]
scheme = "qualified"
from   = ["u_canceller.u_registers.u_node.write_address[*]_reg", "u_canceller.u_registers.u_node.write_data[*]_reg"]
to     = ["u_canceller.u_registers.command_*_reg"]
reason = "SEARCH and the W1C clears of the canceller's node are decoded from the held write address and data and act with the synchronized write toggle (pcc_demap ports and registers, section 3.4)"

[[crossing]]
scheme = "qualified"
from   = ["u_aon_registers.u_node.write_address[*]_reg", "u_aon_registers.u_node.write_data[*]_reg", "u_aon_registers.shadow_r*[*]_reg", "u_canceller.u_registers.u_node.write_address[*]_reg", "u_canceller.u_registers.u_node.write_data[*]_reg", "u_canceller.u_registers.shadow_freq_lo[*]_reg"]
reason = "write address, data and shadows are held until the next write frame and taken into clk_core when the synchronized write toggle arrives (pcc_demap ports and registers, section 3.4)"

[[crossing]]
scheme = "qualified"
from   = ["u_aon_registers.status_snapshot[*]_reg", "u_canceller.u_registers.status_snapshot[*]_reg"]
reason = "the status snapshot is held from its acknowledge until the next request and copied into clk_ring when the acknowledge returns (pcc_demap ports and registers, section 3.4)"

# Scan shift
[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_ring_n", "pwr_sw_rst_n"]
modes  = ["shift"]
reason = "in test_mode the reset ports bypass the synchronizers, and the resets stay high in shift (pcc_demap ports and registers, sections 4.1 and 4.3)"

# Modes
[[mode]]
name = "func_on"
sdc  = ["constraints/pcc_demap_func.sdc", "constraints/pcc_demap_func_tree.sdc"]
vars = { MODE = "func_on" }

[[mode]]
name = "func_off"
sdc  = ["constraints/pcc_demap_func.sdc", "constraints/pcc_demap_func_tree.sdc"]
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
reason = "flow/scan_chains.tcl stitches the chains by placement and adds an AND gate with test_mode on each always-on scan output, and flow/eco.tcl adds a delay gate behind scan_in[3] and scan_in[7] for hold in shift"

# ============================================================================
# Hand-off views
# ============================================================================

# Abstract and timing models, committed and rebuilt by make views
[[rebuilt]]
committed = "views/pcc_demap.lef"
built     = "build/views/pcc_demap.lef"

[[rebuilt]]
committed = "views/pcc_demap_func_on_slow.lib"
built     = "build/views/pcc_demap_func_on_slow.lib"

[[rebuilt]]
committed = "views/pcc_demap_func_on_typical.lib"
built     = "build/views/pcc_demap_func_on_typical.lib"

[[rebuilt]]
committed = "views/pcc_demap_func_on_fast.lib"
built     = "build/views/pcc_demap_func_on_fast.lib"

[[rebuilt]]
committed = "views/pcc_demap_func_off_slow.lib"
built     = "build/views/pcc_demap_func_off_slow.lib"

[[rebuilt]]
committed = "views/pcc_demap_func_off_typical.lib"
built     = "build/views/pcc_demap_func_off_typical.lib"

[[rebuilt]]
committed = "views/pcc_demap_func_off_fast.lib"
built     = "build/views/pcc_demap_func_off_fast.lib"
