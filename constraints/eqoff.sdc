# Bing-Olivine mode with VDD_EQ off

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

# Close every clamp: with the switched domain unpowered only the always-on
# logic is timed, and the outputs and readback from the datapath hold zero.
set_case_analysis 0 [get_pins u_aon*u_clamp_*u_and/B]

# Close the clamp of the toggle's shadow too, which opens with the release
# of the datapath reset rather than with the output clamps
set_case_analysis 0 [get_pins {u_aon/u_seq/dp_rst_n$_DFF_PN0_/Q}]

# interfaces
source $constraints/ports.sdc
source $constraints/scan.sdc
