# Views for chip integration

# One corner is loaded in each session. With both loaded, the fast timing
# model takes the slow corner's clock-to-output and hides hold misses at
# the next level up.
source $::env(SCRIPTS_DIR)/load.tcl
set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  utl::error FLW 971 "views: load exactly one corner, not '$corner'."
}
load_design 6_final.odb 6_views.sdc
read_spef $::env(RESULTS_DIR)/$::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

# The model adds the source latency of its own, so the SDC's is taken off
set_clock_latency -source 0 [all_clocks]

# Timing model of the func mode at this corner
set lib $::env(RESULTS_DIR)/bing_olivine_$corner.lib
write_timing_model -library_name bing_olivine_$corner $lib
puts "views: timing model in $lib"

# The abstract is the same at every corner, so the slow session writes it
if { $corner eq "slow" } {
  set lef $::env(RESULTS_DIR)/bing_olivine.lef
  write_abstract_lef -bloat_occupied_layers $lef
  puts "views: abstract in $lef"

  # Pin order by edge, each edge from its lower left
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set rows {}
  foreach bterm [$block getBTerms] {
    if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
      continue
    }
    set box [$bterm getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    if { [$box yMin] == [$die yMin] } {
      lappend rows [list south $x $bterm]
    } elseif { [$box yMax] == [$die yMax] } {
      lappend rows [list north $x $bterm]
    } elseif { [$box xMin] == [$die xMin] } {
      lappend rows [list west $y $bterm]
    } elseif { [$box xMax] == [$die xMax] } {
      lappend rows [list east $y $bterm]
    } else {
      utl::error FLW 972 "views: pin [$bterm getName] lies on no edge of the die."
    }
  }
  set pins $::env(RESULTS_DIR)/bing_olivine.pins
  set file [open $pins w]
  puts $file "# edge position_um layer pin"
  set units [$block getDbUnitsPerMicron]
  foreach row [lsort -index 0 [lsort -index 1 -integer $rows]] {
    lassign $row edge position bterm
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    puts $file [format "%s %.2f %s %s" $edge [expr { double($position) / $units }] $layer [$bterm getName]]
  }
  close $file
  puts "views: [llength $rows] pins in $pins"
}
