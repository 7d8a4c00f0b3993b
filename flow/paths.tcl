# Worst paths of one mode

# One corner is loaded, as sign-off loads it: setup at the slow corner,
# hold at the fast one
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  utl::error FLW 981 "paths: load exactly one corner, not '$corner'."
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Read the flow's extraction first. The port budgets name the register
# nearest the mean clock arrival, which needs the wires.
source $::env(PLATFORM_DIR)/setRC.tcl
set spef $::env(PATHS_SPEF)
read_spef $::env(RESULTS_DIR)/$spef

# Read the mode's constraints as sign-off does, board drive and loads included
set ::clock_tree_built 1
set mode $::env(PATHS_MODE)
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Describe what limits a path
proc path_class { start end } {
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  if { [get_property $start is_port] } {
    set kind "input port"
  } elseif { [string match */u_macro/* $start_name] } {
    set kind "macro read"
  } else {
    set kind "register"
  }
  set pin [lindex [split $end_name /] end]
  if { [get_property $end is_port] } {
    append kind " to output port"
  } elseif { [string match */u_macro/* $end_name] } {
    append kind " to macro $pin"
  } elseif { $pin eq "SCD" } {
    append kind " to scan input"
  } elseif { $pin eq "RESET_B" } {
    append kind " to reset"
  } else {
    append kind " to register $pin"
  }
  return $kind
}

proc clock_arrival { pin edge } {
  if { $pin eq "" || [get_property $pin is_port] } {
    return 0.0
  }
  return [get_property $pin arrival_${edge}_rise]
}

# The clock's arrival at the launching register or macro port, or the
# input's own arrival at a port
proc launch_arrival { start port_arrival edge } {
  if { [get_property $start is_port] } {
    return $port_arrival
  }
  set name [get_full_name $start]
  set cell [file dirname $name]
  set pin [file tail $name]
  set clock_pin [expr { [string match */u_macro $cell] ? "$cell/[string index $pin 0]_CLK" : "$cell/CLK" }]
  return [clock_arrival [get_pins $clock_pin] $edge]
}

# Write the ten worst paths of the check
set check $::env(PATHS_CHECK)
set path_delay [expr { $check eq "setup" ? "max" : "min" }]
set launch_edge [expr { $check eq "setup" ? "max" : "min" }]
set capture_edge [expr { $check eq "setup" ? "min" : "max" }]
set report $::env(REPORTS_DIR)/7_paths_${mode}_$check.txt
set file [open $report w]
puts $file "# $mode $check at the $corner corner, board inputs, parasitics $spef"
puts $file "# slack_ns launch_ns capture_ns skew_ns data_ns class startpoint endpoint"
set paths [find_timing_paths -path_delay $path_delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
set count 0
foreach path [lrange $paths 0 9] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set launch [launch_arrival $start [get_property [lindex [get_property $path points] 0] arrival] $launch_edge]
  set capture [clock_arrival [get_property $path endpoint_clock_pin] $capture_edge]
  set data [expr { [get_property $path arrival] - $launch }]
  puts $file [format "%.3f %.3f %.3f %+.3f %.3f {%s} %s %s" [get_property $path slack] $launch $capture \
    [expr { $capture - $launch }] $data [path_class $start $end] [get_full_name $start] [get_full_name $end]]
  incr count
}
close $file
if { $count == 0 } {
  utl::error FLW 982 "paths: no $check path in mode $mode."
}
puts "paths: $count $check paths of mode $mode in $report"
