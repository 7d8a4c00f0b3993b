# ECO: a gap between macros placed back to back
#
# The kit's SRAM draws NWell up to the edge opposite its pins and Metal2 to
# within 0.03 um of it, so two of them mirrored edge to edge break the kit's
# NWell space (NW.b) and Metal2 space (M2.b) rules where they meet. Each
# such pair is pulled apart to the flow's MACRO_GAP_UM: the south macro
# moves south and the north macro north, by the split that moves the
# fewest clock wires, then the fewest other wires. A wire must move where
# the shapes of a moved macro, its obstructions and pins, now overlap it or
# come closer than the layer's spacing. The moved macros' signal nets and
# those wires' nets are routed again by the next step with every other net
# held. The Metal4 to Metal5 vias of the grid whose centre no longer lies
# on a moved macro are taken off; every other via of the grid stays on the
# same supply pin as before.

source [file join [file dirname [info script]] domains.tcl]

read_db $::env(RESULTS_DIR)/$::env(ECO_START).odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set cells_before [llength [$block getInsts]]
set report [open $::env(RESULTS_DIR)/$::env(ECO_ROUND)_changes.rpt w]

source [file join [file dirname [info script]] metal_procs.tcl]

set gap [expr { round($::env(MACRO_GAP_UM) * $dbu) }]
# Steps of the split between the two macros of a pair
set split_step [expr { round(0.105 * $dbu) }]
set low_layers {Metal1 Metal2 Metal3 Metal4}
foreach layer $low_layers {
  set spacing($layer) [[$tech findLayer $layer] getSpacing]
}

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

# Layers of a wire shape or a special wire's box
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

# Obstructions and pin shapes of a macro on Metal1 to Metal4, in the
# master's coordinates
proc master_shapes { master } {
  set shapes {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if { $layer ne "NULL" && [$layer getName] in $::low_layers } {
      lappend shapes [list [$layer getName] {*}[box_list $box]]
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if { $layer ne "NULL" && [$layer getName] in $::low_layers } {
          lappend shapes [list [$layer getName] {*}[box_list $box]]
        }
      }
    }
  }
  return $shapes
}

# The shapes of a placed macro moved north by dy (south where negative)
proc placed_shapes { inst dy } {
  lassign [$inst getOrigin] ox oy
  set orient [$inst getOrient]
  set placed {}
  foreach shape [master_shapes [$inst getMaster]] {
    lassign $shape layer x0 y0 x1 y1
    switch $orient {
      R0 { lappend placed [list $layer [expr { $ox + $x0 }] [expr { $oy + $y0 + $dy }] [expr { $ox + $x1 }] [expr { $oy + $y1 + $dy }]] }
      MX { lappend placed [list $layer [expr { $ox + $x0 }] [expr { $oy - $y1 + $dy }] [expr { $ox + $x1 }] [expr { $oy - $y0 + $dy }]] }
      default { utl::error FLW 976 "[$inst getName] is placed $orient, which the ECO does not move." }
    }
  }
  return $placed
}

# Nets on a macro's signal pins
proc pin_nets { inst } {
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set nets [$net getName] 1
    }
  }
  return $nets
}

# Pairs of macros that share their x extent and lie closer than the gap,
# one above the other
set macros [list]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set pairs [list]
foreach south $macros {
  set a [box_list [$south getBBox]]
  foreach north $macros {
    set b [box_list [$north getBBox]]
    if { $north eq $south || [lindex $a 0] != [lindex $b 0] || [lindex $a 2] != [lindex $b 2] } {
      continue
    }
    set space [expr { [lindex $b 1] - [lindex $a 3] }]
    if { $space >= 0 && $space < $gap } {
      lappend pairs [list $south $north [expr { $gap - $space }]]
    }
  }
}
if { ![llength $pairs] } {
  utl::error FLW 971 "No two macros lie back to back."
}

# Signal wire shapes on Metal1 to Metal4 within reach of the pairs
set reach [expr { 40 * $dbu }]
set areas [list]
foreach pair $pairs {
  lassign $pair south north
  lassign [box_list [$south getBBox]] x0 y0
  lassign [box_list [$north getBBox]] - - x1 y1
  lappend areas [list [expr { $x0 - $reach }] [expr { $y0 - $reach }] [expr { $x1 + $reach }] [expr { $y1 + $reach }]]
}
set wires [list]
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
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
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    set near 0
    foreach area $areas {
      if { [overlaps $box $area] } {
        set near 1
        break
      }
    }
    if { !$near } {
      continue
    }
    foreach layer [shape_layers $shape] {
      if { $layer in $low_layers } {
        lappend wires [list [$net getName] [$net getSigType] $layer {*}$box]
      }
    }
  }
}

# Nets other than the macro's own whose wires the macro moved by dy meets
proc met_nets { inst dy } {
  set own [pin_nets $inst]
  set box [box_list [$inst getBBox]]
  lassign $box bx0 by0 bx1 by1
  set margin [expr { abs($dy) + $::dbu }]
  set near {}
  foreach wire $::wires {
    lassign $wire name type layer x0 y0 x1 y1
    if { $x1 > $bx0 - $::dbu && $x0 < $bx1 + $::dbu && $y1 > $by0 - $margin && $y0 < $by1 + $margin
         && ![dict exists $own $name] } {
      lappend near $wire
    }
  }
  set met [dict create]
  foreach shape [placed_shapes $inst $dy] {
    lassign $shape layer a0 b0 a1 b1
    set space $::spacing($layer)
    foreach wire $near {
      lassign $wire name type wire_layer x0 y0 x1 y1
      if { $wire_layer eq $layer && $x0 < $a1 + $space && $x1 > $a0 - $space && $y0 < $b1 + $space && $y1 > $b0 - $space } {
        dict set met $name $type
      }
    }
  }
  return $met
}
proc clock_count { met } {
  return [llength [lsearch -all [dict values $met] CLOCK]]
}

# Choose each pair's split, then move its macros
set changed [dict create]
set old_boxes [list]
set new_boxes [list]
set moved_count 0
foreach pair $pairs {
  lassign $pair south north shift
  set best ""
  for { set up 0 } { $up <= $shift } { incr up $split_step } {
    set candidates [list $up]
    if { $up + $split_step > $shift && $up != $shift } {
      lappend candidates $shift
    }
    foreach north_move $candidates {
      set south_move [expr { $shift - $north_move }]
      set met [dict merge [met_nets $south [expr { -$south_move }]] [met_nets $north $north_move]]
      set score [list [clock_count $met] [dict size $met]]
      if { $best eq "" || [lindex $score 0] < [lindex $best 0 0]
           || ([lindex $score 0] == [lindex $best 0 0] && [lindex $score 1] < [lindex $best 0 1]) } {
        set best [list $score $south_move $north_move $met]
      }
    }
  }
  lassign $best score south_move north_move met
  set clocks [lsort [dict keys [dict filter $met value CLOCK]]]
  say "[$south getName] and [$north getName]: [$south getName] [um $south_move] um south, [$north getName]\
    [um $north_move] um north, [um $gap] um apart; [lindex $score 1] other nets to route, clock nets among them:\
    [expr { [llength $clocks] ? [join $clocks ", "] : "none" }]"
  dict for { name type } $met {
    dict set changed $name 1
  }
  foreach inst [list $south $north] dy [list [expr { -$south_move }] $north_move] {
    if { $dy == 0 } {
      continue
    }
    set old [box_list [$inst getBBox]]
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr { $y + $dy }]
    $inst setPlacementStatus $status
    set new [box_list [$inst getBBox]]
    if { [lindex $new 1] - [lindex $old 1] != $dy || [lindex $new 0] != [lindex $old 0] } {
      utl::error FLW 972 "[$inst getName] did not move by [um $dy] um."
    }
    lappend old_boxes $old
    lappend new_boxes $new
    incr moved_count
    say "[$inst getName] moved [um [expr { abs($dy) }]] um [expr { $dy > 0 ? "north" : "south" }], from\
      ([um [lindex $old 0]], [um [lindex $old 1]]) to ([um [lindex $new 0]], [um [lindex $new 1]])"
    dict for { name value } [pin_nets $inst] {
      dict set changed $name 1
    }
  }
}
say "$moved_count macros moved, [dict size $changed] nets to route"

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

# The grid: take off the vias to Metal4 that no longer land on a moved
# macro; no other shape of the grid on Metal1 to Metal4 may lie on a moved
# macro where it did not before
set removed 0
foreach name {VDD VDD_EQ VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layers [shape_layers $sbox]
      if { [lindex $layers 0] ni $low_layers } {
        continue
      }
      set box [box_list $sbox]
      set centre [list [expr { ([lindex $box 0] + [lindex $box 2]) / 2 }] [expr { ([lindex $box 1] + [lindex $box 3]) / 2 }]]
      foreach old $old_boxes new $new_boxes {
        if { [$sbox isVia] && $layers eq {Metal4 Metal5} && [inside $centre $old] } {
          if { ![inside $centre $new] } {
            odb::dbSBox_destroy $sbox
            incr removed
          }
          break
        }
        if { [overlaps $box $new] && ![overlaps $box $old] } {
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

# Nets whose wires lie beside a pin that a first route found no way into
# may make way for the nets to route. They keep their wires, which the
# router moves only where it must. Clock nets stay held, so that their
# wires and their registers' clock stay as they are.
set free [dict create]
set blocked [list]
if { [info exists ::env(ECO_BLOCKED_PINS)] && [file exists $::env(ECO_BLOCKED_PINS)] } {
  set file [open $::env(ECO_BLOCKED_PINS)]
  set blocked [split [string trim [read $file]] "\n"]
  close $file
}
set pin_reach [expr { round(1.0 * $dbu) }]
set pin_areas [list]
foreach pin $blocked {
  set inst [$block findInst [file dirname $pin]]
  if { $inst eq "NULL" || [set iterm [$inst findITerm [file tail $pin]]] eq "NULL" } {
    utl::error FLW 977 "The layout has no pin $pin."
  }
  set box [$iterm getBBox]
  lappend pin_areas [list [expr { [$box xMin] - $pin_reach }] [expr { [$box yMin] - $pin_reach }] \
    [expr { [$box xMax] + $pin_reach }] [expr { [$box yMax] + $pin_reach }]]
}
if { [llength $pin_areas] } {
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND CLOCK} || [dict exists $changed [$net getName]] } {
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
      if { [lindex [shape_layers $shape] 0] ni $low_layers } {
        continue
      }
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      foreach area $pin_areas {
        if { [overlaps $box $area] } {
          dict set free [$net getName] 1
          break
        }
      }
    }
  }
}
say "[dict size $free] nets beside [llength $blocked] pins that the first route found no way into may make way"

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
