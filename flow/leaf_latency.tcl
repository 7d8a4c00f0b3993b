# Clock latency of the ECO's leaves against their columns

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef -corner slow $::env(RESULTS_DIR)/6_final_slow.spef
source [file join [file dirname [info script]] clock.tcl]
set_propagated_clock [all_clocks]

# Registers of each group, by name: the monitors and the hub's new
# registers against the registers of release 1.0 in the same modules
set groups {
  pair0 {u_eq/u_mon0/*} {u_eq/u_comb0/*}
  pair1 {u_eq/u_mon1/*} {u_eq/u_comb1/*}
  pair2 {u_eq/u_mon2/*} {u_eq/u_comb2/*}
  pair3 {u_eq/u_mon3/*} {u_eq/u_comb3/*}
  hub   {u_eq/u_win/period_* u_eq/u_win/slice_* u_eq/u_win/length_* u_eq/u_win/toggle_*} {u_eq/u_win/cycle* u_eq/u_win/symbol*}
  registers {u_aon/u_regs/mon_* u_aon/u_regs/coef_sel?11?*} {u_aon/u_regs/ctrl* u_aon/u_regs/step*}
}

proc arrivals { patterns } {
  set values {}
  foreach pattern $patterns {
    foreach pin [get_pins -quiet $pattern/CLK] {
      lappend values [tree::arrival $pin]
    }
  }
  return $values
}

set file [open $::env(REPORTS_DIR)/6_leaf_latency.txt w]
foreach { name added kept } $groups {
  set new [arrivals $added]
  set old [arrivals $kept]
  if { [llength $new] == 0 || [llength $old] == 0 } {
    utl::error FLW 992 "leaf latency: no registers for $name"
  }
  set line [format "leaf latency %-9s new %3d registers, mean %.3f ns, from %.3f to %.3f; release 1.0 %3d registers, mean %.3f ns; difference %+.3f ns" \
    $name [llength $new] [tree::mean $new] [tcl::mathfunc::min {*}$new] [tcl::mathfunc::max {*}$new] \
    [llength $old] [tree::mean $old] [expr { [tree::mean $new] - [tree::mean $old] }]]
  puts $line
  puts $file $line
}
close $file
