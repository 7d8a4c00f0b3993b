# Power grid

source [file join [file dirname [info script]] domains.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Supply nets: each module's cells on its own supply, VSS common, the
# macros on VDD_EQ with their array supply
add_global_connection -net VSS    -pin_pattern {^VSS!?$} -ground
add_global_connection -net VDD_EQ -inst_pattern {^u_eq/.*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD_EQ -inst_pattern {^u_eq/.*} -pin_pattern {^VDD(ARRAY)?!$} -power
add_global_connection -net VDD    -inst_pattern {^u_aon/.*} -pin_pattern {^VDD$} -power
domains::connect_supplies

# One voltage domain for each part of the always-on region, on a grid
# region of its own. Each reaches 0.7 um below its part, so that it owns
# the VSS rail on its south edge, which the rows on both sides share;
# otherwise neither grid makes vias to that rail.
set_voltage_domain -name CORE -power VDD_EQ -ground VSS
set grid_reach 0.7
set index 0
foreach box [concat [[$block findRegion aon_strip] getBoundaries] [[$block findRegion aon_block] getBoundaries]] {
  set region [odb::dbRegion_create $block aon_grid_$index]
  odb::dbBox_create $region [$box xMin] [expr { [$box yMin] - round($grid_reach * $dbu) }] [$box xMax] [$box yMax]
  set_voltage_domain -name AON_$index -region aon_grid_$index -power VDD -ground VSS
  incr index
}

# The rails run parallel to Metal5, so they join the TopMetal1 straps by
# via stacks. Each Metal5 strap lies midway between two rails and is narrow
# enough to leave the stacks' Metal5 pads their spacing. A strap joined to a
# rail along its length would instead stack vias over the whole width of the
# core, which no vertical wire can cross. The stacks are held to a few cuts
# across, so that they leave most of the tracks under a TopMetal1 strap to
# vertical wires. The TopMetal1 pitch is kept under the width of the
# channels between macros, so that every piece of rail there meets both nets.
set rail_pitch   [expr { [[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu) }]
set m5_width     1.0
set m5_pitch     [expr { 4 * $rail_pitch }]
set m5_offset    [expr { 0.5 * $rail_pitch - $m5_width / 2.0 }]
set m5_spacing   [expr { 2 * $rail_pitch - $m5_width }]
set tm1_width    5.0
set tm1_pitch    40.0
set tm1_offset   10.0
set tm1_spacing  [expr { $tm1_pitch / 2.0 - $tm1_width }]
set stack_cuts   4

# Switched grid: rails, Metal5 and TopMetal1 straps
define_pdn_grid -name switched -voltage_domains CORE
add_pdn_stripe -grid switched -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid switched -layer Metal5 -width $m5_width -pitch $m5_pitch -offset $m5_offset -spacing $m5_spacing
add_pdn_stripe -grid switched -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset -spacing $tm1_spacing
add_pdn_connect -grid switched -layers {Metal1 TopMetal1} -max_columns $stack_cuts
add_pdn_connect -grid switched -layers {Metal5 TopMetal1}

# Always-on grid over each box, its straps offset from the grid's own
# south edge
for { set i 0 } { $i < $index } { incr i } {
  define_pdn_grid -name always_on_$i -voltage_domains AON_$i
  add_pdn_stripe -grid always_on_$i -layer Metal1 -width 0.44 -followpins
  add_pdn_stripe -grid always_on_$i -layer Metal5 -width $m5_width -pitch $m5_pitch \
    -offset [expr { $m5_offset + $grid_reach }] -spacing $m5_spacing
  add_pdn_stripe -grid always_on_$i -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset -spacing $tm1_spacing
  add_pdn_connect -grid always_on_$i -layers {Metal1 TopMetal1} -max_columns $stack_cuts
  add_pdn_connect -grid always_on_$i -layers {Metal5 TopMetal1}
}

# Macros: the Metal5 straps cross their Metal4 supply pins
define_pdn_grid -name macros -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -voltage_domains CORE
add_pdn_connect -grid macros -layers {Metal4 Metal5}

namespace eval grid {
  # TopMetal1 boxes of a supply net, each as {xMin yMin xMax yMax}
  proc top_boxes { net } {
    set boxes {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if { ![$sbox isVia] && [[$sbox getTechLayer] getName] eq "TopMetal1" } {
          lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
    return $boxes
  }

  proc overlaps { a b } {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr { $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1 }]
  }

  # Join each net's TopMetal1 straps across the gaps that the grid leaves at
  # domain boundaries. VSS is common to both domains, and VDD runs in both
  # boxes of the always-on region, but each grid ends short of the others.
  proc join_domains { max_gap } {
    set block [ord::get_db_block]
    set layer [[$block getTech] findLayer TopMetal1]
    set nets  [lmap name {VDD VDD_EQ VSS} { $block findNet $name }]
    set all {}
    foreach net $nets {
      dict set all [$net getName] [top_boxes $net]
    }
    set joined 0
    foreach net $nets {
      set bridges {}
      foreach a [dict get $all [$net getName]] {
        foreach b [dict get $all [$net getName]] {
          lassign $a ax0 ay0 ax1 ay1
          lassign $b bx0 by0 bx1 by1
          if { $ax0 != $bx0 || $ax1 != $bx1 || $by0 <= $ay1 || $by0 - $ay1 > $max_gap } {
            continue
          }
          set bridge [list $ax0 $ay1 $ax1 $by0]
          set clear 1
          foreach other $nets {
            if { $other eq $net } {
              continue
            }
            foreach box [dict get $all [$other getName]] {
              if { [overlaps $bridge $box] } {
                set clear 0
              }
            }
          }
          if { $clear } {
            lappend bridges $bridge
          }
        }
      }
      if { [llength $bridges] > 0 } {
        set swire [odb::dbSWire_create $net ROUTED]
        foreach bridge $bridges {
          odb::dbSBox_create $swire $layer {*}$bridge STRIPE
        }
        incr joined [llength $bridges]
      }
    }
    puts "grid: $joined TopMetal1 straps joined across domain boundaries"
  }

  # Make the supply pins: square taps on TopMetal1 straps, one on the strap
  # of the net nearest each wanted x, at height y
  proc add_taps { net_name xs y size } {
    set block [ord::get_db_block]
    set net   [$block findNet $net_name]
    set layer [[$block getTech] findLayer TopMetal1]
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
    set half [expr { $size / 2 }]
    foreach x $xs {
      set best ""
      foreach box [top_boxes $net] {
        lassign $box x0 y0 x1 y1
        if { $y0 > $y - $half || $y1 < $y + $half } {
          continue
        }
        set distance [expr { abs(($x0 + $x1) / 2 - $x) }]
        if { $best eq "" || $distance < [lindex $best 0] } {
          set best [list $distance $x0 $x1]
        }
      }
      if { $best eq "" } {
        utl::error FLW 921 "No TopMetal1 strap of $net_name crosses y = [expr { $y / 1000.0 }] um."
      }
      lassign $best distance x0 x1
      set centre [expr { ($x0 + $x1) / 2 }]
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $layer [expr { $centre - $half }] [expr { $y - $half }] \
        [expr { $centre + $half }] [expr { $y + $half }]
      $pin setPlacementStatus FIRM
    }
    puts "grid: [llength $xs] taps of $net_name at y = [expr { $y / 1000.0 }] um"
  }
}
