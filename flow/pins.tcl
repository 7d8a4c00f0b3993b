# Pin placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_ux [expr { [$die xMax] / double($dbu) }]
set die_uy [expr { [$die yMax] / double($dbu) }]
set core_lx [expr { [$core xMin] / double($dbu) }]
set core_ux [expr { [$core xMax] / double($dbu) }]
set column_width [expr { ($core_ux - $core_lx) / 5.0 }]

# Ports by name, each bus in bit order
proc ports { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { [$bterm getSigType] in {POWER GROUND} || ![string match $pattern $name] } {
      continue
    }
    set bit 0
    regexp {\[([0-9]+)\]$} $name -> bit
    lappend names [list $name $bit]
  }
  return [lmap entry [lsort -integer -index 1 [lsort -index 0 $names]] { lindex $entry 0 }]
}

# Place a row of pins along a north or south edge, centred on x
proc place_across { names y centre pitch layer } {
  set x [expr { $centre - $pitch * ([llength $names] - 1) / 2.0 }]
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set x [expr { $x + $pitch }]
  }
}

# Place a column of pins along the west edge, from the top down
proc place_down { names top pitch layer } {
  set y $top
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list 0 $y] -force_to_die_boundary
    set y [expr { $y - $pitch }]
  }
}

# Column centres: pair 0, pair 1, hub, pair 2, pair 3
set centres {}
for { set column 0 } { $column < 5 } { incr column } {
  lappend centres [expr { $core_lx + ($column + 0.5) * $column_width }]
}
set pair_columns {0 1 3 4}

# South edge: each pair's ADC sample under its column, the valid under the hub
foreach pair {0 1 2 3} column $pair_columns {
  set bits {}
  foreach name [ports adc_sample*] {
    regexp {\[([0-9]+)\]$} $name -> bit
    if { $bit / 12 == $pair } {
      lappend bits $name
    }
  }
  place_across $bits 0 [lindex $centres $column] 20.0 Metal4
}
place_across [ports adc_valid] 0 [lindex $centres 2] 20.0 Metal4

# North edge: each pair's outputs over its column
foreach pair {0 1 2 3} column $pair_columns {
  set bits {}
  foreach name [ports pcs_rx_sample*] {
    regexp {\[([0-9]+)\]$} $name -> bit
    if { $bit / 10 == $pair } {
      lappend bits $name
    }
  }
  foreach name [ports pcs_rx_decision*] {
    regexp {\[([0-9]+)\]$} $name -> bit
    if { $bit / 4 == $pair } {
      lappend bits $name
    }
  }
  place_across $bits $die_uy [lindex $centres $column] 20.0 Metal4
}

# North edge, centre: clock, reset, transmit symbols and test, eq_clk in the middle
set west_of_clock [concat [ports scan_in*] [ports pcs_tx_symbol*] [ports pcs_tx_valid] [ports eq_rst_n]]
set east_of_clock [concat [ports pcs_rx_valid] [ports test_mode] [ports scan_en] [ports scan_out*]]
set pitch 8.0
place_across $west_of_clock $die_uy \
  [expr { [lindex $centres 2] - $pitch * ([llength $west_of_clock] + 1) / 2.0 }] $pitch Metal4
place_across [ports eq_clk] $die_uy [lindex $centres 2] $pitch Metal4
place_across $east_of_clock $die_uy \
  [expr { [lindex $centres 2] + $pitch * ([llength $east_of_clock] + 1) / 2.0 }] $pitch Metal4

# West edge: configuration clock, AXI4-Lite and power control beside the
# register block of the always-on region
set register_block_bottom [expr { [[lindex [[$block findRegion aon_block] getBoundaries] 0] yMin] / double($dbu) }]
set west [concat [ports cfg_clk] [ports cfg_rst_n] [ports s_axi_aw*] [ports s_axi_w*] [ports s_axi_b*] \
  [ports s_axi_ar*] [ports s_axi_r*] [ports pwr_*]]
set top   [expr { [$core yMax] / double($dbu) - 2.0 }]
set pitch [expr { min(4.0, ($top - $register_block_bottom) / [llength $west]) }]
place_down $west $top $pitch Metal3

# Every signal port must have been placed
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    utl::error FLW 912 "Port [$bterm getName] has no place on the outline."
  }
}
