# Domain bridges and supply taps

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

grid::join_domains [expr { round(20.0 * $dbu) }]

# Five VDD_EQ and five VSS taps on the horizontal centreline, one in each
# column, and four VDD taps along the middle of the always-on strip
set tap [expr { round(5.0 * $dbu) }]
set columns {}
for { set i 0 } { $i < 5 } { incr i } {
  lappend columns [expr { [$core xMin] + round(($i + 0.5) * [$core dx] / 5.0) }]
}
set quarters {}
for { set i 0 } { $i < 4 } { incr i } {
  lappend quarters [expr { [$core xMin] + round(($i + 0.5) * [$core dx] / 4.0) }]
}
set strip_bottom [[lindex [[$block findRegion aon_strip] getBoundaries] 0] yMin]
grid::add_taps VDD_EQ $columns [expr { ([$die yMin] + [$die yMax]) / 2 }] $tap
grid::add_taps VSS    $columns [expr { ([$die yMin] + [$die yMax]) / 2 }] $tap
grid::add_taps VDD    $quarters [expr { ($strip_bottom + [$core yMax]) / 2 }] $tap

# Every supply net must now be one piece that reaches its taps
foreach net {VDD VDD_EQ VSS} {
  check_power_grid -net $net
}
