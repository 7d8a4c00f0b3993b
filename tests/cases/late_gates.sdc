# Functional constraints with some clock gates late

source constraints/func.sdc

# Add CLOCK_LATE_DELAY to the timed clock arc of each gate listed in
# CLOCK_LATE_GATES. The arc delay that is set is divided by the derate that
# timing applies to it, so that the latency of every flop behind the gate
# moves by exactly that delay, and the arc keeps its own output slew.
set_propagated_clock [all_clocks]
set list [open $::env(CLOCK_LATE_GATES)]
set late_gates [split [string trim [read $list]] "\n"]
close $list
foreach gate $late_gates {
  set name [string map {/ \\/} $gate]
  set from [get_pins $name/CLK]
  set to [get_pins $name/GCLK]
  set edge [get_timing_edges -from $from -to $to]
  foreach delay {min max} {
    set derate [expr { ([get_property $to arrival_${delay}_rise] - [get_property $from arrival_${delay}_rise]) \
      / [get_property $edge delay_${delay}_rise] }]
    foreach transition {rise fall} {
      set_assigned_delay -cell -$transition -$delay -from $from -to $to \
        [expr { [get_property $edge delay_${delay}_$transition] + $::env(CLOCK_LATE_DELAY) / $derate }]
    }
  }
}
