# Scan stitching by location

source [file join [file dirname [info script]] .. domains.tcl]
source [file join [file dirname [info script]] .. reset_tree.tcl]
source [file join [file dirname [info script]] .. scan.tcl]

# Clone the spread gates ahead of the scan chains, which keep each gate's
# registers together
set ::clock_step clones
source [file join [file dirname [info script]] .. clock.tcl]
scan::stitch

# Buffer the scan ports, which drove nothing until the chains were stitched
domains::buffer_ports sg13g2_buf_4

# Bring the port buffers back to their pins
domains::return_port_buffers
domains::connect_supplies

# Bring the datapath's reset synchronizers to the eq_rst_n pin
# In the test modes the pin drives the whole datapath reset tree past them
# within one period, so the tree must start at the pin, while global
# placement pulls them towards the far registers that they reset.
set block [ord::get_db_block]
set pin [[$block findBTerm eq_rst_n] getBBox]
set strip [lindex [[$block findRegion aon_strip] getBoundaries] 0]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
set y [expr { [$strip yMin] - 2 * $row_height }]
set moved 0
foreach inst [$block getInsts] {
  if { [string match u_eq/u_rst_dp/* [$inst getName]] || [string match u_eq/u_rst_bist/* [$inst getName]] } {
    $inst setLocation $x $y
    incr moved
  }
}
puts "domains: $moved reset synchronizer cells put beside the eq_rst_n pin"

# Reset trees in place of the repair's slew chains: the datapath reset as
# a trunk along the centreline with a branch per column and band, the
# cfg_rst_n tree inside the always-on block. Every reset path then has
# 2 ns of setup slack in every mode.
reset_tree::gather eq_rst_n {u_eq/u_rst_dp u_eq/u_rst_bist}
reset_tree::build_datapath {u_eq/u_rst_dp u_eq/u_rst_bist} sg13g2_buf_16 {sg13g2_buf_2 sg13g2_buf_4}
reset_tree::build_always_on u_aon/u_rst_cfg {sg13g2_buf_2 sg13g2_buf_4}
reset_tree::finish {{sg13g2_buf_2 sg13g2_buf_4} {sg13g2_buf_8 sg13g2_buf_16}} 0.4
domains::connect_supplies

# Spare gates for later metal-only changes, in every band and in the
# always-on register block, while the bands still stand
source [file join [file dirname [info script]] .. spares.tcl]
spares::place_all $::env(SPARE_GROUPS)

# Share the tie cells, eight pins of one polarity each at most, within
# 150 um, in the domain of their pins
source [file join [file dirname [info script]] .. ties.tcl]
ties::share 8 150
domains::connect_supplies
