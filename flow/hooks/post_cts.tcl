# Useful skew, clock balance and timing repair after the tree

source [file join [file dirname [info script]] .. domains.tcl]
source [file join [file dirname [info script]] .. clock.tcl]
source [file join [file dirname [info script]] .. reset_tree.tcl]

# Put the tree's buffers into the domains of their registers
domains::assign_added_cells
domains::connect_supplies
estimate_parasitics -placement

# The gates of the datapath get a tree of their own from the root gate's
# output, then each macro is clocked 0.5 ns ahead of the registers that it
# exchanges data with, which eases the read path and the hold time into
# the macro (the taps keep to the library's fanout limit of 8). The chip
# was timed against the clock latency of release 1.1, so the free tree is
# then delayed at its root to that latency, macros included, and each
# gated branch that is early is delayed before its gate to the free
# registers of its column.
tree::feed_gates u_eq/*u_cg_* sg13g2_buf_16 sg13g2_buf_16 8 1000
tree::attach_macros 0.5 sg13g2_buf_8 250 8
tree::pad_root eq_clk $::env(ROOT_LATENCY) sg13g2_buf_4 u_eq/*u_cg_*
tree::balance_gates u_eq/*u_cg_* eq_clk sg13g2_buf_2 0.13 $::env(GATE_TOLERANCE) $::env(GATE_BIAS) 16

# Balance cfg_clk to the eq_clk registers, because every path between
# the two clocks is timed as synchronous, with the offset of release 1.1
tree::balance cfg_clk eq_clk sg13g2_buf_4 $::env(CFG_CLOCK_OFFSET)

# The gates of the always-on block hang on the cfg_clk port's buffer chain
# ahead of their registers' column, then are delayed to it
tree::raise_gates u_aon/*u_cg_* cfg_clk $::env(GATE_TOLERANCE)
tree::balance_gates u_aon/*u_cg_* cfg_clk sg13g2_buf_2 0.13 $::env(GATE_TOLERANCE) 0.0 16

domains::assign_added_cells
domains::connect_supplies
detailed_placement

# Time ports against the tree from here on
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement
report_clock_latency -digits 3

# Repair at both corners
repair_design_helper
repair_timing_helper

# Legalize the repair buffers in their domains
domains::assign_added_cells
domains::connect_supplies
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
