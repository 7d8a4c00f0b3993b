# ECO on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl

# Drop the driving cells from the constraints
# They name the slow library, so at the fast corner they delay every input
# by about 35 ps and hide hold misses at the ports, while sign-off times the
# inputs from an ideal edge. The ECO and the final views time them as
# sign-off does.
set file [open $::env(RESULTS_DIR)/5_route.sdc]
set lines [split [read $file] "\n"]
close $file
set file [open $::env(RESULTS_DIR)/5_4_eco_input.sdc w]
foreach line $lines {
  if { ![string match "set_driving_cell *" $line] } {
    puts $file $line
  }
}
close $file
load_design 5_route.odb 5_4_eco_input.sdc
source [file join [file dirname [info script]] domains.tcl]
source [file join [file dirname [info script]] tree.tcl]
source [file join [file dirname [info script]] reset_tree.tcl]
source [file join [file dirname [info script]] parasitics.tcl]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_4_eco.spef
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
file delete -force $drc_report

# Set the test controls, so that the reset pins drive every register past
# their synchronizers, as in the test modes
proc test_controls { value } {
  set_case_analysis $value [get_ports test_mode]
  set_case_analysis $value [get_ports scan_en]
}

# Slack of the reset tree from the pins in the test modes, against the
# pins' bound of one period, which the mission constraints hold off
proc test_reset_slack {} {
  test_controls 1
  set paths [find_timing_paths -from [get_ports {eq_rst_n cfg_rst_n}] -path_delay max]
  set slack [expr { [llength $paths] > 0 ? [get_property [lindex $paths 0] slack] : 1e9 }]
  test_controls 0
  return $slack
}

proc figures {} {
  return [dict create \
    setup [sta::worst_slack -max] hold [sta::worst_slack -min] test_reset [test_reset_slack] \
    balance [expr { [tree::mean_latency cfg_clk] - [tree::port_latency eq_clk] - $::env(CFG_CLOCK_OFFSET) }] \
    tns [expr { [sta::total_negative_slack_cmd max] * 1e9 }] \
    slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count] \
    gates [expr { [tree::gates_to_mend u_eq/*u_cg_* eq_clk $::env(GATE_TOLERANCE) $::env(ECO_GATE_BIAS)]
                  + [tree::columns_to_mend eq_clk $::env(ROOT_LATENCY) $::env(COLUMN_STEP)] }]]
}

proc report_figures { label values } {
  puts [format "eco: %-8s setup %.3f ns (TNS %.3f ns), hold %.3f ns, test-mode reset %.3f ns, limits broken: %d slew, %d capacitance, %d fanout, cfg_clk %+.3f ns of eq_clk, %d gates and columns to balance" \
    $label [dict get $values setup] [dict get $values tns] [dict get $values hold] [dict get $values test_reset] \
    [dict get $values slew] [dict get $values capacitance] [dict get $values fanout] [dict get $values balance] [dict get $values gates]]
}

proc clean { values } {
  return [expr { [dict get $values setup] >= 0 && [dict get $values hold] >= $::env(ECO_HOLD_MARGIN)
    && [dict get $values test_reset] >= $::env(ECO_SETUP_MARGIN)
    && [dict get $values slew] + [dict get $values capacitance] + [dict get $values fanout] == 0
    && abs([dict get $values balance]) <= $::env(ECO_CLOCK_BALANCE) && [dict get $values gates] == 0 }]
}

# Each cell's master, place and domain, to tell which ones a round changed
proc snapshot {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    dict set state [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getGroup]]
  }
  return $state
}

set fillers_removed 0
for { set round 1 } { $round <= $::env(ECO_ROUNDS) } { incr round } {
  read_corner_parasitics $spef
  set before [figures]
  report_figures "round $round" $before
  if { [clean $before] } {
    break
  }

  # Take the fillers out, so that new cells find room
  if { !$fillers_removed } {
    remove_fillers
    set fillers_removed 1
  }

  set state [snapshot]
  global_route -start_incremental
  set rewired [tree::rebalance cfg_clk eq_clk sg13g2_buf_4 $::env(CFG_CLOCK_OFFSET)]
  # A round that balances the gated branches repairs nothing else, since
  # the repairs would be sized for the clock as it was
  set balance_only 0
  if { [dict get $before gates] > 0 } {
    set columns [tree::rebalance_columns eq_clk $::env(ROOT_LATENCY) sg13g2_buf_2 $::env(COLUMN_STEP)]
    if { [llength $columns] > 0 } {
      lappend rewired {*}$columns
    } else {
      set raised [tree::raise_feed u_eq/*u_cg_* eq_clk $::env(GATE_TOLERANCE) $::env(ECO_GATE_BIAS)]
      if { [llength $raised] > 0 } {
        lappend rewired {*}$raised
      } else {
        lappend rewired {*}[tree::rebalance_gates u_eq/*u_cg_* eq_clk sg13g2_buf_1 sg13g2_buf_2 $::env(GATE_TOLERANCE) $::env(ECO_GATE_BIAS)]
      }
    }
    set balance_only [expr { $round < $::env(ECO_ROUNDS) }]
  }
  if { !$balance_only } {
    if { [dict get $before slew] + [dict get $before capacitance] + [dict get $before fanout] > 0 } {
      repair_design_helper
    }
    if { [dict get $before setup] < 0 } {
      repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
    }
    if { [dict get $before test_reset] < $::env(ECO_SETUP_MARGIN) } {
      test_controls 1
      repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
      test_controls 0
    }
    if { [dict get $before hold] < $::env(ECO_HOLD_MARGIN) } {
      repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
    }
  }
  domains::assign_added_cells
  domains::connect_supplies

  # Legalize with the cells that the round left alone locked, so that only
  # new, resized and regrouped cells move
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $state $name] || [$inst getPlacementStatus] ne "PLACED" } {
      continue
    }
    lassign [dict get $state $name] master x y group
    if { [list $master $x $y $group] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getGroup]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Route again every net of a cell that is new, resized or moved
  set touched [dict create]
  foreach net $rewired {
    dict set touched [$net getName] $net
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if { [dict exists $state $name] && [dict get $state $name] eq [list [[$inst getMaster] getName] $x $y [$inst getGroup]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] $net
      }
    }
  }
  set rerouted 0
  dict for { name net } $touched {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  puts "eco: round $round touched [dict size $touched] nets, [expr { [llength [$block getInsts]] - [dict size $state] }] cells added"
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1
  if { [repair_antennas] } {
    detailed_route -output_drc $drc_report -verbose 1
  }
  domains::assign_added_cells
  domains::connect_supplies
}

# The route must end clean
set markers 0
if { [file exists $drc_report] } {
  set file [open $drc_report]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
puts "eco: $markers routing violations left"
if { $markers > 0 } {
  utl::error FLW 974 "The ECO's routing ends with $markers violations, see $drc_report."
}

# Fill the gaps again and join every cell to its domain's supply
if { $fillers_removed } {
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
}
domains::connect_supplies
check_antennas

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc

read_corner_parasitics $spef
report_figures "final" [figures]
