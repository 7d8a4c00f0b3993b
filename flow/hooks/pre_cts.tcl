# Bands, root clock gate and macro clocks ahead of the tree

source [file join [file dirname [info script]] .. domains.tcl]
source [file join [file dirname [info script]] .. clock.tcl]
source [file join [file dirname [info script]] .. reset_tree.tcl]

# Drop the bands: the tree builder keeps its cells out of every region, so
# the registers in a band would get their leaves from far outside it
domains::drop_bands

# Move the root clock gate under the eq_clk pin, in the always-on strip,
# so that the tree starts from the middle of the north edge
set block [ord::get_db_block]
set gate  [$block findInst u_aon/u_clkgate/u_cell]
set pin   [[$block findBTerm eq_clk] getBBox]
set strip [lindex [[$block findRegion aon_strip] getBoundaries] 0]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
$gate setLocation [expr { ([$pin xMin] + [$pin xMax]) / 2 }] [expr { [$strip yMax] - 2 * $row_height }]
detailed_placement
puts "tree: root clock gate at [tree::um [[$gate getBBox] xMin]] [tree::um [[$gate getBBox] yMin]] um"

# Clock the macros from the tree once it is built
tree::detach_macros

# Trees below the clock gates first, then (in the flow's call) the free
# tree from the root clock gate and the cfg_clk pin. The gates of the
# datapath leave the clock until the free tree is built, so that the
# free registers are balanced alone.
tree::always_on_gate_trees u_aon/*u_cg_* {sg13g2_buf_4 sg13g2_buf_8}
tree::build_gate_trees u_eq/*u_cg_* $::env(CTS_ARGS)
tree::detach_gates u_eq/*u_cg_*

# Keep the port buffers, so that no port meets logic directly
domains::keep_port_buffers
