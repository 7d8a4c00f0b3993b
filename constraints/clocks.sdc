# Clocks

# eq_clk and cfg_clk, rising together on every second eq_clk edge
create_clock -name eq_clk -period $eq_clk_period \
  -waveform [list 0 [expr {$eq_clk_period / 2.0}]] [get_ports eq_clk]
create_clock -name cfg_clk -period $cfg_clk_period \
  -waveform [list 0 [expr {$cfg_clk_period / 2.0}]] [get_ports cfg_clk]

# The root clock gate is an integrated cell, so eq_clk is traced through it to
# the switched domain and needs no generated clock there.

# margins
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# propagate once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
