# Bing-Olivine scan shift mode

# Shared parts lie beside this file, or under constraints/ of the current
# folder where a flow reads a copy of it.
set constraints [file dirname [info script]]
if {![file exists $constraints/clocks.sdc]} {
  set constraints constraints
}

# both clocks at the 25 MHz shift rate
set eq_clk_period 40.0
set cfg_clk_period 40.0
source $constraints/clocks.sdc

# Hold the chains in shift: every flop takes its scan data, and test_mode
# opens the clamps and the root clock gate and takes each reset from its pin.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# interfaces
source $constraints/ports.sdc
source $constraints/scan.sdc
