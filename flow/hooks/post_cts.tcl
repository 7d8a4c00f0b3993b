# Useful skew, clock balance and timing repair after the tree

source [file join [file dirname [info script]] .. domains.tcl]
source [file join [file dirname [info script]] .. clock.tcl]

# Put the tree's buffers into the domains of their registers
domains::assign_added_cells
domains::connect_supplies
estimate_parasitics -placement

# The chip was timed against the clock latency of release 1.1, so the
# free tree is delayed at its root to that latency before the gates hang
# on it
tree::connect_feed
tree::pad_root eq_clk $::env(ROOT_LATENCY) sg13g2_buf_4

# Balance each gated branch of the datapath to the free registers of its
# column, by moving its gate up the tree (flow/clock.tcl)
tree::attach_gates *u_cg_* eq_clk sg13g2_buf_4 $::env(GATE_REACH) 8 $::env(GATE_TOLERANCE) $::env(GATE_DELAY) 6

# Clock each macro 0.5 ns ahead of the registers that it exchanges data
# with, which eases the read path and the hold time into the macro. The
# taps keep to the library's fanout limit of 8.
tree::attach_macros 0.5 sg13g2_buf_8 250 8

# Balance cfg_clk to the eq_clk registers, because every path between
# the two clocks is timed as synchronous
tree::balance cfg_clk eq_clk sg13g2_buf_4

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
