# Clock balance and timing repair after the tree

source [file join [file dirname [info script]] .. domains.tcl]
source [file join [file dirname [info script]] .. reset_tree.tcl]

# Put the tree's buffers into the domains of their registers
domains::assign_added_cells
domains::connect_supplies
estimate_parasitics -placement

# Clock plan after the tree builder
set ::clock_step after_tree
source [file join [file dirname [info script]] .. clock.tcl]

domains::assign_added_cells
domains::connect_supplies
detailed_placement

# Time ports against the tree from here on
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement
report_clock_latency -digits 3

# Repair at both corners, setup only: hold is repaired on the global
# routes, where the tree's wires are closer to their final form
repair_design_helper
repair_timing_helper -setup

# Legalize the repair buffers in their domains
domains::assign_added_cells
domains::connect_supplies
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
