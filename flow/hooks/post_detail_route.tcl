# Domains of the antenna diodes and the routing check

source [file join [file dirname [info script]] .. domains.tcl]
domains::assign_added_cells
domains::connect_supplies

# A route that ends with violations left has not converged
set report $::env(REPORTS_DIR)/5_route_drc.rpt
set file [open $report]
set markers [regexp -all -line {^\s*violation type} [read $file]]
close $file
puts "route: $markers violations left"
if { $markers > 0 } {
  utl::error FLW 973 "Detailed routing ends with $markers violations, see $report."
}
