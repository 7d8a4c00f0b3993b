# Scan swap

# Swap ahead of the power grid, so that the grid's supply connections take
# in the scan flops.
source [file join [file dirname [info script]] .. scan.tcl]
scan::swap_flops
