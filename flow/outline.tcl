# Outline from the cell area

source [file join [file dirname [info script]] scan.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set site  [[$db findLib sg13g2_stdcell] findSite $::env(PLACE_SITE)]
set site_width  [expr { [$site getWidth] / double($dbu) }]
set row_height  [expr { [$site getHeight] / double($dbu) }]

# Count each flop at the area of its scan twin, which replaces it before the grid
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan::twin [$master getName]]
  if { $twin ne "" } {
    set master [$db findMaster $twin]
  }
  set area [expr { [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# Leave room for the buffers that placement adds, so that the placed
# design, not the netlist, fills the target
set cell_area [expr { $cell_area * (1.0 + $::env(PLACE_CELL_GROWTH)) }]

# The core starts on the row and site grid of the die, so the margins are
# whole rows and sites. Solve (4 (h + 2 my) - 2 mx) h = A for the core
# height h, so that the die is exactly 4:1.
set utilization $::env(CORE_UTILIZATION_TARGET)
set ratio       $::env(DIE_ASPECT_RATIO)
set margin_y [expr { ceil($::env(CORE_MARGIN) / $row_height - 1e-6) * $row_height }]
set margin_x [expr { ceil($::env(CORE_MARGIN) / $site_width - 1e-6) * $site_width }]
set core_target [expr { ($cell_area + $macro_area) / $utilization }]
set b [expr { 2.0 * ($ratio * $margin_y - $margin_x) }]
set h [expr { (-$b + sqrt($b * $b + 4.0 * $ratio * $core_target)) / (2.0 * $ratio) }]

# Take the whole number of rows whose utilization lies nearest the target
set best ""
foreach rows [list [expr { int($h / $row_height) }] [expr { int($h / $row_height) + 1 }]] {
  set core_height [expr { $rows * $row_height }]
  set die_height  [expr { $core_height + 2.0 * $margin_y }]
  set die_width   [expr { $ratio * $die_height }]
  set core_width  [expr { floor(($die_width - 2.0 * $margin_x) / $site_width + 1e-6) * $site_width }]
  set used [expr { ($cell_area + $macro_area) / ($core_width * $core_height) }]
  if { $best eq "" || abs($used - $utilization) < abs([lindex $best 0] - $utilization) } {
    set best [list $used $die_width $die_height $core_width $core_height]
  }
}
lassign $best used die_width die_height core_width core_height

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]

puts [format "cells %.0f um2 (flops as scan flops, with %.0f%% for placement), macros %.0f um2" \
  $cell_area [expr { 100.0 * $::env(PLACE_CELL_GROWTH) }] $macro_area]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um, utilization %.2f%%" \
  $die_width $die_height $core_width $core_height [expr { 100.0 * $used }]]

# A release that replaces another in the chip keeps its outline
if { [info exists ::env(KEEP_DIE_AREA)] } {
  set ::env(DIE_AREA)  $::env(KEEP_DIE_AREA)
  set ::env(CORE_AREA) $::env(KEEP_CORE_AREA)
  lassign $::env(CORE_AREA) x0 y0 x1 y1
  puts [format "outline kept: die %s, core %s, utilization %.2f%%" $::env(DIE_AREA) $::env(CORE_AREA) \
    [expr { 100.0 * ($cell_area + $macro_area) / (($x1 - $x0) * ($y1 - $y0)) }]]
}
