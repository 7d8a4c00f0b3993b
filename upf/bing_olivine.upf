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

# The load switch of VDD_EQ is on the board, so the block has no switch of
# its own: VDD_EQ is a supply port that can be off. The switched domain keeps
# no state through standby and has no retention strategy.

# supply states
add_port_state VDD -state {ON 1.2}
add_port_state VDD_EQ -state {ON 1.2} -state {OFF off}
add_port_state VSS -state {GND 0}
create_pst eq_pst -supplies {VDD VDD_EQ VSS}
add_pst_state run -pst eq_pst -state {ON ON GND}
add_pst_state standby -pst eq_pst -state {ON OFF GND}

# Pair each clamp with the output of u_eq that it isolates
set clamps {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend clamps [list "u_aon/u_clamp_rx/bit_\[$bit\].u_and" "u_eq/rx_decision\[$bit\]"]
}
for {set bit 0} {$bit < 40} {incr bit} {
  lappend clamps [list "u_aon/u_clamp_rx/bit_\[[expr {$bit + 16}]\].u_and" "u_eq/rx_sample\[$bit\]"]
}
lappend clamps [list "u_aon/u_clamp_rx/bit_\[56\].u_and" u_eq/rx_valid]
for {set bit 0} {$bit < 14} {incr bit} {
  lappend clamps [list "u_aon/u_clamp_rdbk/bit_\[$bit\].u_and" "u_eq/bist_fail\[$bit\]"]
}
lappend clamps [list "u_aon/u_clamp_rdbk/bit_\[14\].u_and" u_eq/bist_done]
for {set bit 0} {$bit < 16} {incr bit} {
  lappend clamps [list "u_aon/u_clamp_rdbk/bit_\[[expr {$bit + 15}]\].u_and" "u_eq/coef_data\[$bit\]"]
  lappend clamps [list "u_aon/u_clamp_scan/bit_\[$bit\].u_and" "u_eq/scan_out\[$bit\]"]
}

# The library has no isolation cell, so the RTL instantiates the isolation
# of every output of PD_EQ: one sg13g2_and2_1 on VDD per output, in u_aon on
# the receiving side, with the domain's output on A and u_aon/clamp_open on
# B. A low clamp_open holds the output at 0. -instance names these cells as
# the strategy's implementation (IEEE Std 1801-2013, IEEE Standard for
# Design and Verification of Low-Power, Energy-Aware Electronic Systems,
# clause set_isolation), so that a flow inserts no isolation cells of its own.
set_isolation iso_eq_out -domain PD_EQ -applies_to outputs \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -clamp_value 0 -isolation_signal u_aon/clamp_open -isolation_sense low \
  -location fanout -instance $clamps
use_interface_cell clamp_and2 -strategy iso_eq_out -domain PD_EQ -lib_cells {sg13g2_and2_1}

# The value of the toggle's shadow after each edge crosses through a NAND
# gate on VDD of its own, whose enable is the wake sequencer's release of
# the datapath reset (u_aon/u_seq/dp_rst_n), so that it opens before the
# output clamps. A closed clamp holds the register file's input at 1, the
# inverse of a shadow at 0. In the layouts of releases 1.4 to 1.6 the
# metal-only change built it from the spare spare_aon_block_1_2.
set_isolation iso_eq_toggle -domain PD_EQ -elements {u_eq/toggle_after} \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -clamp_value 0 -isolation_signal u_aon/u_seq/dp_rst_n -isolation_sense low \
  -location fanout -instance {{spare_aon_block_1_2 u_eq/toggle_after}}
use_interface_cell clamp_nand2 -strategy iso_eq_toggle -domain PD_EQ -lib_cells {sg13g2_nand2_2}

# Signals into the switched domain need no isolation
set_isolation iso_eq_none -domain PD_EQ -applies_to inputs -no_isolation
