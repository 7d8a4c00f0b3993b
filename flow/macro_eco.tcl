# ECO: a gap between macros placed back to back
#
# The kit's SRAM draws NWell up to its north edge and Metal2 to within
# 0.03 um of it, so two of them mirrored edge to edge break the kit's NWell
# space (NW.b) and Metal2 space (M2.b) rules where they meet. The north
# macro of each such pair moves north by the gap. Its signal nets, and any
# net whose wires the moved macro now covers, are routed again by the next
# step with every other net held. The Metal4 to Metal5 vias of the grid
# that no longer land on the moved macro are taken off; every other via of
# the grid lies on the same supply pin as before.

source [file join [file dirname [info script]] domains.tcl]

read_db $::env(RESULTS_DIR)/$::env(ECO_START).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells_before [llength [$block getInsts]]
set report [open $::env(RESULTS_DIR)/$::env(ECO_ROUND)_changes.rpt w]

source [file join [file dirname [info script]] metal_procs.tcl]

set gap [expr { round($::env(MACRO_GAP_UM) * $dbu) }]
proc um { value } {
  return [format %.3f [expr { $value / double($::dbu) }]]
}
proc box_list { box } {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc overlaps { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr { $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1 }]
}
proc inside { point box } {
  lassign $point x y
  lassign $box x0 y0 x1 y1
  return [expr { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 }]
}

# Pairs of macros that share their x extent and lie closer than the gap,
# one above the other
set macros [list]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set moves [list]
foreach south $macros {
  set a [box_list [$south getBBox]]
  foreach north $macros {
    set b [box_list [$north getBBox]]
    if { $north eq $south || [lindex $a 0] != [lindex $b 0] || [lindex $a 2] != [lindex $b 2] } {
      continue
    }
    set space [expr { [lindex $b 1] - [lindex $a 3] }]
    if { $space >= 0 && $space < $gap } {
      lappend moves [list $north [expr { $gap - $space }] $south]
    }
  }
}
if { ![llength $moves] } {
  utl::error FLW 971 "No two macros lie back to back."
}

# Move each north macro
set changed [dict create]
set bands [list]
set old_boxes [list]
set new_boxes [list]
foreach move $moves {
  lassign $move inst shift south
  set old [box_list [$inst getBBox]]
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr { $y + $shift }]
  $inst setPlacementStatus $status
  set new [box_list [$inst getBBox]]
  if { [lindex $new 1] - [lindex $old 1] != $shift || [lindex $new 0] != [lindex $old 0] } {
    utl::error FLW 972 "[$inst getName] did not move by [um $shift] um north."
  }
  lappend old_boxes $old
  lappend new_boxes $new
  # The strip that the macro now covers, with room for the spacing of its
  # obstructions
  lappend bands [list [expr { [lindex $new 0] - 500 }] [lindex $old 3] [expr { [lindex $new 2] + 500 }] \
    [expr { [lindex $new 3] + 500 }]]
  say "[$inst getName] moved [um $shift] um north, from ([um [lindex $old 0]], [um [lindex $old 1]]) to\
    ([um [lindex $new 0]], [um [lindex $new 1]]), [um $gap] um above [$south getName]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set changed [$net getName] 1
    }
  }
}
set pin_nets [dict size $changed]

# No cell may lie where a macro now stands
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set box [box_list [$inst getBBox]]
  foreach new $new_boxes {
    if { [overlaps $box $new] } {
      utl::error FLW 973 "[$inst getName] lies under a moved macro."
    }
  }
}

# Signal wires on Metal1 to Metal4 in the strips that the macros now cover
set low_layers {Metal1 Metal2 Metal3 Metal4}
proc shape_layers { shape } {
  if { [$shape isVia] } {
    set via [$shape getTechVia]
    if { $via eq "NULL" } {
      # A special wire's box names its block via, a wire shape its via
      if { [catch { $shape getBlockVia } via] } {
        set via [$shape getVia]
      }
    }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
  }
  return [list [[$shape getTechLayer] getName]]
}
set covered 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [dict exists $changed [$net getName]] } {
    continue
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    continue
  }
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set shape [odb::dbShape]
  while { [$iterator next $shape] } {
    set low 0
    foreach layer [shape_layers $shape] {
      if { $layer in $low_layers } {
        set low 1
      }
    }
    if { !$low } {
      continue
    }
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    foreach band $bands {
      if { [overlaps $box $band] } {
        dict set changed [$net getName] 1
        incr covered
        break
      }
    }
    if { [dict exists $changed [$net getName]] } {
      break
    }
  }
}
say "[dict size $changed] nets to route: $pin_nets on the moved macros' pins, $covered with wires where they now stand"

# The grid: take off the vias to Metal4 that no longer land on a moved
# macro; nothing else of the grid may lie where a macro now stands
set removed 0
foreach name {VDD VDD_EQ VSS} {
  set net [$block findNet $name]
  set kept 0
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layers [shape_layers $sbox]
      set box [box_list $sbox]
      set centre [list [expr { ([lindex $box 0] + [lindex $box 2]) / 2 }] [expr { ([lindex $box 1] + [lindex $box 3]) / 2 }]]
      set low [expr { [lindex $layers 0] in $low_layers }]
      if { !$low } {
        continue
      }
      foreach old $old_boxes new $new_boxes band $bands {
        if { [$sbox isVia] && $layers eq {Metal4 Metal5} && [inside $centre $old] && ![inside $centre $new] } {
          odb::dbSBox_destroy $sbox
          incr removed
          break
        }
        if { [overlaps $box $band] && ![inside $centre $old] } {
          utl::error FLW 974 "A $layers shape of $name at ([um [lindex $box 0]], [um [lindex $box 1]]) lies where a macro now stands."
        }
      }
    }
  }
}
say "$removed vias from Metal4 to Metal5 taken off the grid"

if { [llength [$block getInsts]] != $cells_before } {
  utl::error FLW 975 "The patch changed the number of cells."
}

# Nets with wires beside the cell pins of the nets to route may make way
# for them. Held, they left some of those pins without a way in. They keep
# their wires, which the router moves only where it must.
set reach [expr { round(0.4 * $dbu) }]
set tile [expr { 20 * $dbu }]
set pin_tiles [dict create]
dict for { name value } $changed {
  foreach iterm [[$block findNet $name] getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    set box [$iterm getBBox]
    set area [list [expr { [$box xMin] - $reach }] [expr { [$box yMin] - $reach }] \
      [expr { [$box xMax] + $reach }] [expr { [$box yMax] + $reach }]]
    lassign $area x0 y0 x1 y1
    for { set tx [expr { $x0 / $tile }] } { $tx <= $x1 / $tile } { incr tx } {
      for { set ty [expr { $y0 / $tile }] } { $ty <= $y1 / $tile } { incr ty } {
        dict lappend pin_tiles $tx,$ty $area
      }
    }
  }
}
set free [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [dict exists $changed [$net getName]] } {
    continue
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    continue
  }
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set shape [odb::dbShape]
  while { ![dict exists $free [$net getName]] && [$iterator next $shape] } {
    if { [lindex [shape_layers $shape] 0] ni {Metal1 Metal2} } {
      continue
    }
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    lassign $box x0 y0 x1 y1
    for { set tx [expr { $x0 / $tile }] } { $tx <= $x1 / $tile } { incr tx } {
      for { set ty [expr { $y0 / $tile }] } { $ty <= $y1 / $tile } { incr ty } {
        if { ![dict exists $pin_tiles $tx,$ty] } {
          continue
        }
        foreach area [dict get $pin_tiles $tx,$ty] {
          if { [overlaps $box $area] } {
            dict set free [$net getName] 1
            break
          }
        }
      }
    }
  }
}
say "[dict size $free] nets beside their cell pins may make way"

# Take the wires off the nets to route; the nets that may make way keep
# theirs
set names [lsort [concat [dict keys $changed] [dict keys $free]]]
set file [open $::env(RESULTS_DIR)/$::env(ECO_ROUND)_nets.txt w]
foreach name $names {
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" && [dict exists $changed $name] } {
    odb::dbWire_destroy $wire
  }
  puts $file $name
}
close $file
close $report
write_db $::env(RESULTS_DIR)/$::env(ECO_ROUND)_patch.odb
