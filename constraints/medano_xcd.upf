# ==============================================================
# medano_xcd.upf   Power domains of the transcoder
# ==============================================================

upf_version 2.1

# --------------------------------------------------------------
# Domains
# --------------------------------------------------------------
create_power_domain PD_AON -include_scope
create_power_domain PD_SW  -elements {u_core}

# --------------------------------------------------------------
# Supplies
# --------------------------------------------------------------
create_supply_port VDD
create_supply_port VDD_SW
create_supply_port VSS

create_supply_net VDD    -domain PD_AON
create_supply_net VDD_SW -domain PD_SW
create_supply_net VSS    -domain PD_AON
create_supply_net VSS    -domain PD_SW -reuse

connect_supply_net VDD    -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS    -ports VSS

set_domain_supply_net PD_AON -primary_power_net VDD    -primary_ground_net VSS
set_domain_supply_net PD_SW  -primary_power_net VDD_SW -primary_ground_net VSS

# --------------------------------------------------------------
# Supply states
# --------------------------------------------------------------
add_port_state VDD    -state {ON 1.2}
add_port_state VDD_SW -state {ON 1.2} -state {OFF off}
add_port_state VSS    -state {GND 0.0}

create_pst medano_xcd_pst -supplies {VDD VDD_SW VSS}
add_pst_state running  -pst medano_xcd_pst -state {ON ON  GND}
add_pst_state switched -pst medano_xcd_pst -state {ON OFF GND}

# --------------------------------------------------------------
# Isolation and level shifting
# --------------------------------------------------------------
# No isolation strategy: every signal leaving PD_SW already passes a
# clamp gate (xcd_clamp) that the RTL instantiates in PD_AON, with the
# sequencer's iso_en as enable. Both rails are 1.2 V, so no level
# shifter is needed either.
