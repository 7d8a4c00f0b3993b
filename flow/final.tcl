# Final views

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_4_eco.sdc
source [file join [file dirname [info script]] domains.tcl]
source [file join [file dirname [info script]] parasitics.tcl]
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
set_propagated_clock [all_clocks]

domains::connect_supplies
check_placement -verbose

# Give every port's net the port's name, and rename the net that kept that
# name when a port buffer was put in, and any net that shares its name with
# an instance. A netlist written from the DEF otherwise joins a port to the
# net in front of its buffer, or names a net and a cell alike.
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if { $net eq "NULL" || [$net getName] eq $name } {
    continue
  }
  set other [$block findNet $name]
  if { $other ne "NULL" } {
    $other rename "[regsub -all {[][]} $name _]core"
    incr renamed
  }
  $net rename $name
  incr renamed
}
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] ne "NULL" } {
    $net rename ${name}_net
    incr renamed
  }
}
puts "final: $renamed nets renamed"

# Database, layout and netlist before extraction
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_final.sdc
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]

# Timing at both corners on extracted wires
read_corner_parasitics $::env(RESULTS_DIR)/6_final.spef
set report $::env(REPORTS_DIR)/6_final_timing.rpt
puts "final: timing in $report"
report_worst_slack -max -digits 3 > $report
report_worst_slack -min -digits 3 >> $report
report_tns -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
foreach corner $::env(CORNERS) {
  report_checks -corner $corner -path_delay max -group_path_count 3 -format end -digits 3 >> $report
  report_checks -corner $corner -path_delay min -group_path_count 3 -format end -digits 3 >> $report
}
report_design_area
report_cell_usage
exec grep {^worst slack\|^tns} $report >@ stdout
