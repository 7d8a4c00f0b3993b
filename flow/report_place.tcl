# Placed timing and congestion

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Slack at the slow corner, the only one loaded, and its five worst paths
set timing $::env(REPORTS_DIR)/3_place_timing.rpt
puts "report: placed timing in $timing"
report_wns -digits 3 > $timing
report_tns -digits 3 >> $timing
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} \
  -digits 3 >> $timing
report_checks -path_delay max -group_path_count 40 -sort_by_slack -format end -digits 3 >> $timing

# Tool reports of where the time goes, where the tool has them
if { [info exists ::env(PNR_REPORT_TCL)] } {
  source $::env(PNR_REPORT_TCL)
}

# A trial global route, which is not saved, for the congestion
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt -verbose
