# Timing model against the flat figures at the ports

set lib $::env(MODEL_LIB)
set tolerance $::env(MODEL_TOLERANCE_NS)
set label [file rootname [file tail $lib]]
puts "check_model: $label against [file tail $::env(MODEL_PORTS)], tolerance [expr { $tolerance * 1000 }] ps"

# Wrap the model in a top of its own, port for port
if { [catch {
  read_liberty $lib
  set cells [get_lib_cells */*]
  if { [llength $cells] != 1 } {
    error "the library holds [llength $cells] cells, not one"
  }
  set cell [get_name [lindex $cells 0]]
  set buses {}
  set scalars {}
  foreach pin [get_lib_pins */$cell/*] {
    set name [get_name $pin]
    set direction [get_property $pin direction]
    if { [regexp {^(\w+)\[(\d+)\]$} $name -> bus bit] } {
      dict lappend buses $bus $bit
      dict set directions $bus $direction
    } elseif { $direction in {input output} } {
      dict set scalars $name $direction
    }
  }
  set declarations {}
  set connections {}
  foreach bus [dict keys $buses] {
    set bits [lsort -integer [dict get $buses $bus]]
    lappend declarations "  [dict get $directions $bus] \[[lindex $bits end]:[lindex $bits 0]\] $bus;"
    lappend connections "    .$bus\($bus\)"
    set scalars [dict remove $scalars $bus]
  }
  dict for { name direction } $scalars {
    lappend declarations "  $direction $name;"
    lappend connections "    .$name\($name\)"
  }
  set names [concat [dict keys $scalars] [dict keys $buses]]
  set netlist $::env(MODEL_NETLIST)
  set file [open $netlist w]
  puts $file "module ${cell}_wrapper ([join $names {, }]);"
  puts $file [join $declarations "\n"]
  puts $file "  $cell u_block (\n[join $connections ",\n"]\n  );"
  puts $file "endmodule"
  close $file
  read_verilog $netlist
  link_design ${cell}_wrapper
  read_sdc $::env(MODEL_SDC)
} message] } {
  puts "MISS: cannot time the wrapper: $message"
  exit 1
}

# Read the flat figures
set file [open $::env(MODEL_PORTS)]
set flat {}
foreach line [split [read $file] "\n"] {
  if { $line eq "" || [string index $line 0] eq "#" } {
    continue
  }
  # A line without the setup at sharp inputs has six fields
  if { [llength $line] ni {6 7} } {
    puts "MISS: cannot read the figures line '$line'"
    exit 1
  }
  set figures [lrange $line 1 end]
  if { [llength $figures] == 5 } {
    lappend figures [lindex $figures 1]
  }
  dict set flat [lindex $line 0] $figures
}
close $file
if { ![dict size $flat] } {
  puts "MISS: no port figures in $::env(MODEL_PORTS)"
  exit 1
}

# Compare each port's setup and hold slack. A figure that one side times
# and the other does not is a miss.
set misses 0
set compared 0
set untimed 0
set largest 0.0
set credit 0.0
set slew 0.0
set worst [dict create flat_setup INF model_setup INF flat_hold INF model_hold INF]
proc lower { a b } {
  if { $a eq "INF" } { return $b }
  if { $b eq "INF" } { return $a }
  return [expr { min($a, $b) }]
}
dict for { name figures } $flat {
  lassign $figures direction flat_setup flat_hold shared_setup shared_hold sharp_setup
  if { $flat_setup ne "INF" && $sharp_setup ne "INF" } {
    set slew [expr { max($slew, $sharp_setup - $flat_setup) }]
  }
  set port [get_ports -quiet $name]
  if { $port eq "" } {
    puts "MISS: $name is no port of the wrapper"
    incr misses
    continue
  }
  foreach check {setup hold} flat_slack [list $flat_setup $flat_hold] \
      shared_slack [list $shared_setup $shared_hold] \
      model_slack [list [get_property $port slack_max] [get_property $port slack_min]] {
    if { $flat_slack eq "INF" && $model_slack eq "INF" } {
      incr untimed
      continue
    }
    if { $flat_slack eq "INF" || $model_slack eq "INF" } {
      puts "MISS: $name $check: flat $flat_slack ns, model $model_slack ns"
      incr misses
      continue
    }
    incr compared
    set difference [expr { $model_slack - $flat_slack }]
    set largest [expr { max($largest, abs($difference)) }]
    set credit [expr { max($credit, $shared_slack - $flat_slack) }]
    dict set worst flat_$check [lower [dict get $worst flat_$check] $flat_slack]
    dict set worst model_$check [lower [dict get $worst model_$check] $model_slack]
    if { abs($difference) > $tolerance } {
      puts [format "MISS: %s %s: flat %.4f ns, model %.4f ns, %+.1f ps" $name $check \
        $flat_slack $model_slack [expr { $difference * 1000 }]]
      incr misses
    }
  }
}

# Summary line, read by the run record
proc ns { value } {
  if { $value eq "INF" } {
    return $value
  }
  return [format %.4f $value]
}
set verdict [expr { $misses ? "FAIL" : "PASS" }]
puts [format "model: %s %d figures at %d ports, %d untimed on both sides; worst setup flat %s model %s, worst hold flat %s model %s; largest difference %.1f ps; shared clock credit up to %.1f ps; slew limits of other inputs up to %.1f ps; %d misses; %s" \
  $label $compared [dict size $flat] $untimed [ns [dict get $worst flat_setup]] [ns [dict get $worst model_setup]] \
  [ns [dict get $worst flat_hold]] [ns [dict get $worst model_hold]] [expr { $largest * 1000 }] \
  [expr { $credit * 1000 }] [expr { $slew * 1000 }] $misses $verdict]
exit [expr { $misses ? 1 : 0 }]
