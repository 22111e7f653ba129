# ============================================================================
# pcc_demap.upf
# Power intent with the switched canceller
# ============================================================================

upf_version 2.1
set_scope .

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# The chip switches VDD_SW at the board, so it enters as a port and the block
# contains no power switch.
create_supply_port VDD    -direction in
create_supply_port VDD_SW -direction in
create_supply_port VSS    -direction in

create_supply_net  VDD
create_supply_net  VDD_SW
create_supply_net  VSS

connect_supply_net VDD    -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS    -ports VSS

# Supply sets
create_supply_set SS_AON -function {power VDD}    -function {ground VSS}
create_supply_set SS_SW  -function {power VDD_SW} -function {ground VSS}

# ----------------------------------------------------------------------------
# Power domains
# ----------------------------------------------------------------------------

create_power_domain PD_AON       -include_scope        -supply {primary SS_AON}
create_power_domain PD_CANCELLER -elements {u_canceller} -supply {primary SS_SW}

# ----------------------------------------------------------------------------
# Power states
# ----------------------------------------------------------------------------

# Supply states
add_port_state VDD    -state {ON  1.08 1.20 1.32}
add_port_state VDD_SW -state {ON  1.08 1.20 1.32} -state {OFF off}
add_port_state VSS    -state {GND 0.00}

# State table
create_pst pcc_demap_pst -supplies            {VDD VDD_SW VSS}
add_pst_state CANCELLER_ON  -pst pcc_demap_pst -state {ON  ON  GND}
add_pst_state CANCELLER_OFF -pst pcc_demap_pst -state {ON  OFF GND}

# ----------------------------------------------------------------------------
# Isolation
# ----------------------------------------------------------------------------

# Canceller outputs
set_isolation iso_canceller \
    -domain           PD_CANCELLER \
    -applies_to       outputs \
    -location         parent \
    -isolation_supply SS_AON \
    -isolation_signal pwr_iso_en \
    -isolation_sense  high \
    -clamp_value      0

# The clamps are iso_clamp instances placed by hand in pcc_demap, so the
# strategy is mapped onto them and no further cells are inserted.
use_interface_cell iso_canceller_rtl \
    -strategy  iso_canceller \
    -domain    PD_CANCELLER \
    -lib_cells {iso_clamp}

# Clamp instances of module iso_clamp in pcc_demap
#   u_iso_echo          echo estimate and its valid
#   u_iso_residual      residual table write enable, tag and value
#   u_iso_window_ready  window ready, registered on VDD as rep_ready
#   u_iso_node          node ready, read claim and read data of the canceller node
#   u_iso_scan          scan outputs of the canceller chains
