# Bing-Olivine power intent
upf_version 2.1

set_design_top bing_olivine

# domains
create_power_domain PD_AON -include_scope
create_power_domain PD_EQ -elements {u_eq}

# supply ports and nets
create_supply_port VDD
create_supply_port VDD_EQ
create_supply_port VSS
create_supply_net VDD
create_supply_net VDD_EQ
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_EQ -ports VDD_EQ
connect_supply_net VSS -ports VSS

set_domain_supply_net PD_AON -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_EQ -primary_power_net VDD_EQ -primary_ground_net VSS

# supply states
add_port_state VDD -state {ON 1.2}
add_port_state VDD_EQ -state {ON 1.2} -state {OFF off}
add_port_state VSS -state {GND 0}
create_pst eq_pst -supplies {VDD VDD_EQ VSS}
add_pst_state run -pst eq_pst -state {ON ON GND}
add_pst_state standby -pst eq_pst -state {ON OFF GND}

# Isolation is done by the AND clamps that the RTL instantiates in u_aon
# (u_clamp_rx, u_clamp_rdbk, u_clamp_scan), because the library has no
# isolation cell. The strategy names the enable that they use and tells the
# implementation tools not to add cells of their own.
set_isolation iso_eq_out -domain PD_EQ -applies_to outputs \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -clamp_value 0 -isolation_signal u_aon/clamp_open -isolation_sense low \
  -location parent
set_isolation iso_eq_none -domain PD_EQ -applies_to inputs -no_isolation
