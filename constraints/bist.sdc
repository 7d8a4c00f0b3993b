# Bing-Olivine memory BIST mode

# Shared parts lie beside this file, or under constraints/ of the current
# folder where a flow reads a copy of it.
set constraints [file dirname [info script]]
if {![file exists $constraints/clocks.sdc]} {
  set constraints constraints
}

# clocks at speed
set eq_clk_period 7.352
set cfg_clk_period 14.704
source $constraints/clocks.sdc

# test controls
source $constraints/mission.sdc

# Enable the BIST ports of every macro, as the engine does for a whole run.
set_case_analysis 1 [get_pins {u_eq*u_ram_*u_macro/A_BIST_EN u_eq*u_ram_*u_macro/B_BIST_EN}]

# interfaces
source $constraints/ports.sdc
source $constraints/scan.sdc
