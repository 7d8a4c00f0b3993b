# Reset path slack of one mode

# Load the final layout at the slow corner alone, as sign-off times setup
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
if { $corner ne "slow" } {
  utl::error FLW 991 "reset slack: load the slow corner alone, not '$corner'."
}
set layout $::env(RESULTS_DIR)/6_final.odb
if { [info exists ::env(RESET_SLACK_ODB)] && $::env(RESET_SLACK_ODB) ne "" } {
  set layout $::env(RESET_SLACK_ODB)
}
read_db $layout

# Read the mode's constraints with ideal inputs
# Sign-off times every input from an ideal edge, so the driving cells of the
# constraints are left out here.
rename set_driving_cell board_driving_cell
proc set_driving_cell { args } {}
set ::clock_tree_built 1
set mode $::env(RESET_SLACK_MODE)
read_sdc constraints/$mode.sdc
rename set_driving_cell ""
rename board_driving_cell set_driving_cell
source $::env(PLATFORM_DIR)/setRC.tcl
set spef $::env(RESULTS_DIR)/6_final_slow.spef
if { [info exists ::env(RESET_SLACK_SPEF)] && $::env(RESET_SLACK_SPEF) ne "" } {
  set spef $::env(RESET_SLACK_SPEF)
}
read_spef $spef
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1

# Collect the reset pins and the synchronizer flops
set starts [get_ports -quiet {eq_rst_n cfg_rst_n}]
if { [llength $starts] != 2 } {
  utl::error FLW 992 "reset slack: the layout lacks a reset port."
}
set registers [all_registers -cells]
foreach synchronizer {u_rst_dp u_rst_bist u_rst_cfg} {
  set flops {}
  foreach cell $registers {
    if { [string match "*/$synchronizer/*" [get_full_name $cell]] } {
      lappend flops $cell
    }
  }
  if { [llength $flops] == 0 } {
    utl::error FLW 993 "reset slack: no flop of reset synchronizer $synchronizer."
  }
  puts "reset slack: $synchronizer has [llength $flops] flops"
  lappend starts {*}$flops
}

# Take the worst path to every endpoint, setup and recovery alike
set paths [find_timing_paths -from $starts -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
set endpoints [dict create]
set roles [dict create]
foreach path $paths {
  set slack [get_property $path slack]
  if { ![string is double -strict $slack] } {
    continue
  }
  set endpoint [get_full_name [get_property $path endpoint]]
  if { ![dict exists $endpoints $endpoint] || $slack < [lindex [dict get $endpoints $endpoint] 0] } {
    dict set endpoints $endpoint [list $slack [get_full_name [get_property $path startpoint]]]
  }
  set role [$path check_role]
  if { [$path is_path_delay] } {
    set role "max delay"
  }
  dict lappend roles $role $slack
}
if { [dict size $endpoints] == 0 } {
  utl::error FLW 994 "reset slack: no timed path from a reset pin or synchronizer in mode $mode."
}

# Report the worst endpoint and each kind of check
set worst ""
dict for {endpoint entry} $endpoints {
  if { $worst eq "" || [lindex $entry 0] < [lindex [dict get $endpoints $worst] 0] } {
    set worst $endpoint
  }
}
lassign [dict get $endpoints $worst] worst_slack worst_start
dict for {role slacks} $roles {
  puts [format "reset slack: %s %s worst %.3f ns over %d paths" $mode $role \
    [tcl::mathfunc::min {*}$slacks] [llength $slacks]]
}
puts [format "reset slack: %s worst path from %s to %s" $mode $worst_start $worst]
puts [format "reset slack: %s worst %.3f over %d endpoints" $mode $worst_slack [dict size $endpoints]]

set minimum 2.0
if { [info exists ::env(RESET_SLACK_MIN)] && $::env(RESET_SLACK_MIN) ne "" } {
  set minimum $::env(RESET_SLACK_MIN)
}
if { $worst_slack < $minimum } {
  puts [format "MISS: reset slack of mode %s is %.3f ns, below %.3f ns" $mode $worst_slack $minimum]
  exit 1
}
