# Timing repair on the global routes

source [file join [file dirname [info script]] .. domains.tcl]

# Route in full and count the gcells over capacity. The router keeps its
# congestion markers in the database and writes them again when a later
# route makes none, so they go first.
proc route_and_count { report } {
  set block [ord::get_db_block]
  foreach category [$block getMarkerCategories] {
    if { [$category getName] eq "Global route" } {
      odb::dbMarkerCategory_destroy $category
    }
  }
  file delete -force $report
  global_route -congestion_iterations 30 -congestion_report_file $report
  if { ![file exists $report] } {
    return 0
  }
  set file [open $report]
  set count [regexp -all -line {^violation type} [read $file]]
  close $file
  return $count
}

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Repair at both corners
repair_design_helper
repair_timing_helper

# Legalize the new cells in their domains and route again, in full: an
# incremental route leaves the new nets crowding the die's margin beside
# the macros
domains::assign_added_cells
domains::connect_supplies
detailed_placement
check_placement -verbose
set congestion $::env(REPORTS_DIR)/congestion_post_repair.rpt
set overflow [route_and_count $congestion]
puts "route: $overflow gcells over capacity with the reserve $::routing_reserve"

# The last gcells over capacity have lain in that margin, which holds no
# pins to keep the reserve for. Where some are, route again on every
# track, and judge that route.
if { $overflow > 0 } {
  dict for { layer share } $::routing_reserve {
    set_global_routing_layer_adjustment $layer 0
  }
  set overflow [route_and_count $congestion]
  puts "route: $overflow gcells over capacity on every track"
}

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Route in detail only without overflow and with timing nearly met
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "route: %d gcells over capacity, setup %.3f ns, hold %.3f ns" $overflow $setup $hold]
if { $overflow > 0 } {
  utl::error FLW 971 "Global routing leaves $overflow gcells over capacity, see $congestion."
}
if { $setup < -$::env(ROUTE_SETUP_MISS) || $hold < -$::env(ROUTE_HOLD_MISS) } {
  utl::error FLW 972 "Timing is missed by more than the route allows after repair on the global routes."
}
