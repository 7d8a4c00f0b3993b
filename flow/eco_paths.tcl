# Metal-only ECO: new paths and patched ports

# The mode's constraints are read as sign-off reads them, one corner loaded
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
set mode $::env(VIEW_MODE)
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/$::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/7_eco_paths_${mode}_$corner.rpt w]

# Read the spares that the patch used and the nets it changed
set file [open $::env(RESULTS_DIR)/5_4_eco_changes.rpt]
set hub_mux ""
foreach line [split [read $file] "\n"] {
  if { [regexp {^spare (\S+) \(sg13g2_mux2_\d\) .* on VDD_EQ, .*: toggle after the edge} $line -> name] } {
    set hub_mux $name
  }
}
close $file
if { $hub_mux eq "" } {
  utl::error FLW 997 "The changes of the ECO name no mux of the toggle after the edge."
}
set file [open $::env(RESULTS_DIR)/5_4_eco_nets.txt]
set nets [split [string trim [read $file]] "\n"]
close $file

# Add the data nets whose capacitance the new wires changed
set file [open $::env(RESULTS_DIR)/5_4_eco_capacitance.txt]
set coupled 0
foreach line [split [string trim [read $file]] "\n"] {
  lassign $line name delta
  set net [get_nets -quiet $name]
  if { [llength $net] == 0 || [lsearch -exact $nets $name] >= 0 } {
    continue
  }
  set clock 0
  foreach pin [get_pins -quiet -of_objects $net] {
    if { [get_property $pin is_clock] || [llength [get_property $pin clocks]] > 0 } {
      set clock 1
    }
  }
  if { !$clock } {
    lappend nets $name
    incr coupled
  }
}
close $file
puts "eco_paths: [llength $nets] nets, $coupled of them data nets whose capacitance changed"

# The worst slack through a pin, or none where no path is timed
proc worst { kind args } {
  set paths [find_timing_paths {*}$args -path_delay $kind -group_path_count 1]
  if { [llength $paths] == 0 } {
    return [list "" "" "not timed"]
  }
  set path [lindex $paths 0]
  return [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    [format %.3f [get_property $path slack]]]
}

# Time the three new paths
set toggle [get_cells -filter "name =~ u_aon/u_regs/mon_toggle*"]
set shadow [get_cells -filter "name =~ u_eq/u_win/toggle_shadow*"]
set paths [list \
  "adc_valid to the toggle" [list -from [get_ports adc_valid] -to [get_pins [get_full_name $toggle]/D]] \
  "shadow to the toggle" [list -from [get_pins [get_full_name $shadow]/CLK] -to [get_pins [get_full_name $toggle]/D]] \
  "toggle round trip" [list -from [get_pins [get_full_name $toggle]/CLK] -through [get_pins $hub_mux/A1] \
    -to [get_pins [get_full_name $toggle]/D]]]
puts $report "New paths, $mode mode, $corner corner"
puts $report [format "%-22s %-6s %8s  %s" path check slack "start and end"]
foreach { name arguments } $paths {
  foreach kind {max min} {
    lassign [worst $kind {*}$arguments] start end slack
    set check [expr { $kind eq "max" ? "setup" : "hold" }]
    puts $report [format "%-22s %-6s %8s  %s" $name $check $slack "$start $end"]
    puts "eco_paths: $mode $corner $name $check $slack"
  }
}

# List the ports whose paths pass a changed net
set changed_pins [dict create]
foreach name $nets {
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name]] {
    dict set changed_pins [get_full_name $pin] $name
  }
}
set ports [dict create]
foreach name $nets {
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name]] {
    if { [get_property $pin direction] ne "input" } {
      continue
    }
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      if { [get_property $start is_port] } {
        dict lappend ports [get_full_name $start] $name
      } elseif { [get_property $start is_register_clock] } {
        foreach clock [get_property $start clocks] {
          foreach source [get_property $clock sources] {
            dict lappend ports [get_full_name $source] $name
          }
        }
      }
    }
  }
}
foreach port [all_outputs] {
  foreach pin [get_fanin -to $port -flat] {
    if { ![get_property $pin is_port] && [dict exists $changed_pins [get_full_name $pin]] } {
      dict lappend ports [get_full_name $port] [dict get $changed_pins [get_full_name $pin]]
    }
  }
}
puts $report "\nPorts whose paths pass a changed net"
dict for { port through } $ports {
  puts $report "$port  # through [join [lsort -unique $through] {, }]"
}
close $report
puts "eco_paths: [dict size $ports] ports pass a changed net in $mode at $corner"
