# Floorplan of bing_olivine

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_lx [expr { [$core xMin] / double($dbu) }]
set core_ly [expr { [$core yMin] / double($dbu) }]
set core_ux [expr { [$core xMax] / double($dbu) }]
set core_uy [expr { [$core yMax] / double($dbu) }]
set site  [[lindex [$block getRows] 0] getSite]
set row_height [expr { [$site getHeight] / double($dbu) }]
set site_width [expr { [$site getWidth] / double($dbu) }]

proc snap { value pitch origin } {
  return [expr { $origin + round(($value - $origin) / $pitch) * $pitch }]
}

# Domain boundaries go on even row boundaries, where the rail is VSS, so
# that the rails of two supply domains never meet on one power rail
set vss_pitch [expr { 2.0 * $row_height }]

# Tell the synthesized cells from those that the flow adds later
source [file join [file dirname [info script]] domains.tcl]
domains::mark_synthesized

# Columns, west to east: pair 0, pair 1, hub, pair 2, pair 3
set column_width [expr { ($core_ux - $core_lx) / 5.0 }]

# Find the macros by their wrapper's name
set macros [dict create]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  if { ![regexp {u_ram_(c([0-3])([01])|d([0-3])|h([01]))} [$inst getName] -> kind pair half dfe_pair history]} {
    utl::error FLW 911 "[$inst getName] is a macro of no known row."
  }
  dict set macros [$inst getName] [list $kind $pair $half $dfe_pair $history]
}
set first [$block findInst [lindex [dict keys $macros] 0]]
set macro_master [$first getMaster]
set macro_width  [expr { [$macro_master getWidth] / double($dbu) }]
set macro_height [expr { [$macro_master getHeight] / double($dbu) }]

# Bands, south to north: south band, row 1, band A, rows 2 and 3 back to
# back with the flow's MACRO_GAP_UM between them, band B, always-on strip.
# The bands share the height that the macros and the strip leave in the
# proportion of the logic they hold; band B gives up the gap.
set strip_height 40.0
set strip_bottom [snap [expr { $core_uy - $strip_height }] $vss_pitch $core_ly]
set macro_gap    $::env(MACRO_GAP_UM)
set free_height  [expr { $strip_bottom - $core_ly - 3.0 * $macro_height }]
set row1_y [snap [expr { $core_ly + 0.22 * $free_height }] $row_height $core_ly]
set row2_y [snap [expr { $row1_y + $macro_height + 0.36 * $free_height }] $row_height $core_ly]
set row3_y [expr { $row2_y + $macro_height + $macro_gap }]
set band_b_bottom [expr { $row3_y + $macro_height }]

# Macro x by column: the outer pairs flush with the core edge, the inner
# pairs flush with the edge towards them, the hub centred, which leaves
# channels of one column width less a macro width between pair columns and
# half as much again beside the hub.
set column_x {}
foreach column {0 1 2 3 4} align {west west centre east east} {
  set left [expr { $core_lx + $column * $column_width }]
  set x [dict get [dict create \
    west   $left \
    centre [expr { $left + ($column_width - $macro_width) / 2.0 }] \
    east   [expr { $left + $column_width - $macro_width }]] $align]
  # Snap to a site inside the column
  set sites [expr { ($x - $core_lx) / $site_width }]
  set sites [expr { $align eq "west" ? ceil($sites - 1e-6) : floor($sites + 1e-6) }]
  lappend column_x [expr { $core_lx + $sites * $site_width }]
}

# Place the macros, their pins facing the lanes that they serve: R0 has its
# pins on the south edge, MX on the north edge
dict for { name fields } $macros {
  lassign $fields kind pair half dfe_pair history
  if { [string match c* $kind] } {
    set column [expr { $pair < 2 ? $pair : $pair + 1 }]
    set row    [expr { $half == 0 ? 2 : 3 }]
  } elseif { [string match d* $kind] } {
    set column [expr { $dfe_pair < 2 ? $dfe_pair : $dfe_pair + 1 }]
    set row    1
  } else {
    set column 2
    set row    [expr { $history == 0 ? 2 : 3 }]
  }
  set y       [set row${row}_y]
  set orient  [expr { $row == 2 ? "R0" : "MX" }]
  place_macro -macro_name $name -location [list [lindex $column_x $column] $y] -orientation $orient -exact
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
}

# Keep cells a few rows off each macro, enough for the pin-side read
# registers to sit next to the pins without crowding them
set halo_um 6.0
set halo [expr { round($halo_um * $dbu) }]
dict for { name fields } $macros {
  [$block findInst $name] setHalo $halo $halo $halo $halo
}

# Keep global placement out of the channels between macros in each macro
# row, so that they stay free for the north-south wires. The blockages are
# soft: repair buffers may still go there.
foreach { bottom top } [list $row1_y [expr { $row1_y + $macro_height }] $row2_y [expr { $row3_y + $macro_height }]] {
  set boxes {}
  foreach name [dict keys $macros] {
    set box [[$block findInst $name] getBBox]
    if { abs([$box yMin] - round($bottom * $dbu)) < 2 } {
      lappend boxes [list [$box xMin] [$box xMax]]
    }
  }
  set boxes [lsort -integer -index 0 $boxes]
  for { set i 1 } { $i < [llength $boxes] } { incr i } {
    set west_end [lindex $boxes [expr { $i - 1 }] 1]
    set east_end [lindex $boxes $i 0]
    if { $east_end - $west_end > 5 * $column_width * $dbu / 10 } {
      continue
    }
    set blockage [odb::dbBlockage_create $block $west_end [expr { round($bottom * $dbu) }] \
      $east_end [expr { round($top * $dbu) }]]
    $blockage setSoft
  }
}

# Always-on region: a strip along the north edge for the clamps and the
# root clock gate, widened at the west end into a block for the register
# file and the wake sequencer, sized to hold them at half density. Each part
# is an exclusive region of its own, so that the register file stays in its
# block rather than spread along the strip.
set strip_cells {}
set block_cells {}
set block_area 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp {^u_aon/(u_clamp_|u_clkgate)} $name] } {
    lappend strip_cells $inst
  } elseif { [string match u_aon/* $name] } {
    lappend block_cells $inst
    set master [$inst getMaster]
    set block_area [expr { $block_area + 2.0 * [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu) }]
  }
}
set block_height [expr { min($strip_bottom - $band_b_bottom - 4.0 * $row_height, sqrt($block_area)) }]
# A release that replaces another keeps its block height, which sets the
# west pins beside the block
if { [info exists ::env(KEEP_AON_BLOCK_HEIGHT)] } {
  set block_height $::env(KEEP_AON_BLOCK_HEIGHT)
}
set block_bottom [snap [expr { $strip_bottom - $block_height }] $vss_pitch $core_ly]
set block_width  [expr { $block_area / ($strip_bottom - $block_bottom) }]
set block_east   [snap [expr { $core_lx + $block_width }] $site_width $core_lx]

foreach { name cells x0 y0 x1 y1 } [list \
  aon_strip $strip_cells $core_lx $strip_bottom $core_ux $core_uy \
  aon_block $block_cells $core_lx $block_bottom $block_east $strip_bottom] {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
    [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
}
set aon_insts [concat $strip_cells $block_cells]

# Split the rows beside the register block at its east edge, a few sites
# apart, because each row carries the rails of one domain along its length
set gap_sites 4
set east_dbu [expr { round($block_east * $dbu) }]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] < round($block_bottom * $dbu) || [$box yMin] >= round($strip_bottom * $dbu)
       || [$box xMin] >= $east_dbu || [$box xMax] <= $east_dbu } {
    continue
  }
  set site   [$row getSite]
  set pitch  [$row getSpacing]
  lassign [$row getOrigin] x y
  set orient [$row getOrient]
  set name   [$row getName]
  set west_sites [expr { ($east_dbu - $x) / $pitch }]
  set east_x     [expr { $x + ($west_sites + $gap_sites) * $pitch }]
  set east_sites [expr { [$row getSiteCount] - $west_sites - $gap_sites }]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_aon $site $x $y $orient HORIZONTAL $west_sites $pitch
  odb::dbRow_create $block ${name}_eq $site $east_x $y $orient HORIZONTAL $east_sites $pitch
}

# Datapath guides: each band of each column holds the modules of the
# floorplan table, as a region of its own. Strips of 20 um between columns
# stay free for the glue logic of u_eq and for buffers that serve several
# bands.
set gap 10.0
set bands [dict create]
foreach pair {0 1 2 3} {
  set column [expr { $pair < 2 ? $pair : $pair + 1 }]
  dict set bands pair${pair}_south  [list $column $core_ly [expr { $row1_y - $halo_um }] \
    [list u_ffe$pair]]
  dict set bands pair${pair}_band_a [list $column [expr { $row1_y + $macro_height + $halo_um }] [expr { $row2_y - $halo_um }] \
    [list u_dfe${pair}0 u_dfe${pair}1 u_canc${pair}0 u_canc${pair}1 u_ctla$pair u_ram_d$pair u_ram_c${pair}0]]
  dict set bands pair${pair}_band_b [list $column [expr { $band_b_bottom + $halo_um }] $strip_bottom \
    [list u_canc${pair}2 u_canc${pair}3 u_ctlb$pair u_comb$pair u_ram_c${pair}1]]
}
dict set bands hub_south  [list 2 $core_ly $row1_y [list u_win u_bist]]
dict set bands hub_row1   [list 2 $row1_y [expr { $row1_y + $macro_height }] [list u_dech]]
dict set bands hub_band_a [list 2 [expr { $row1_y + $macro_height }] [expr { $row2_y - $halo_um }] \
  [list u_txh/u_band_a u_rdbk u_ram_h0]]
# The datapath's reset synchronizers go beside the eq_rst_n pin, because in
# the test modes the pin drives the whole reset tree past them, within the
# pin's bound of one period
dict set bands hub_band_b [list 2 [expr { $band_b_bottom + $halo_um }] $strip_bottom \
  [list u_txh u_ram_h1 u_rst_dp u_rst_bist]]

# Assign each cell to the band of the longest module name that it falls in
set patterns {}
dict for { band fields } $bands {
  foreach module [lindex $fields 3] {
    lappend patterns [list u_eq/$module/ $band]
  }
}
set patterns [lsort -decreasing -command { apply { { a b } {
  expr { [string length [lindex $a 0]] - [string length [lindex $b 0]] } } } } $patterns]
set members [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  foreach entry $patterns {
    if { [string first [lindex $entry 0] [$inst getName]] == 0 } {
      dict lappend members [lindex $entry 1] $inst
      break
    }
  }
}

dict for { band fields } $bands {
  lassign $fields column bottom top
  set west [expr { $core_lx + $column * $column_width + ($column > 0 ? $gap : 0) }]
  set east [expr { $core_lx + ($column + 1) * $column_width - ($column < 4 ? $gap : 0) }]
  if { $column == 0 && $top > $block_bottom } {
    set west [expr { $block_east + $gap }]
  }
  set region [odb::dbRegion_create $block $band]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr { round($west * $dbu) }] [expr { round($bottom * $dbu) }] \
    [expr { round($east * $dbu) }] [expr { round($top * $dbu) }]
  set group [odb::dbGroup_create $region $band]
  set area 0.0
  set band_cells [expr { [dict exists $members $band] ? [dict get $members $band] : {} }]
  foreach inst $band_cells {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr { $area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu) }]
  }
  puts [format "band %-14s %5d cells, %6.1f%% of its region" $band [llength [$group getInsts]] \
    [expr { 100.0 * $area / (($east - $west) * ($top - $bottom)) }]]
}

# Keep the clamps and the root clock gate as they were instantiated
foreach inst $aon_insts {
  if { [regexp {^u_aon/(u_clamp_|u_clkgate)} [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}

# The cells that the flow made so far, the ties of the macros' constant pins
# above all, go with the band they serve
domains::join_bands

puts [format "columns %.2f um wide, macro rows at y = %.2f, %.2f, %.2f um" \
  $column_width $row1_y $row2_y $row3_y]
puts [format "always-on region: strip from y = %.2f um, block %.2f x %.2f um, %d cells of u_aon" \
  $strip_bottom [expr { $block_east - $core_lx }] [expr { $strip_bottom - $block_bottom }] [llength $aon_insts]]
