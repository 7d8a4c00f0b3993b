# Shared tie cells

namespace eval ties {
  proc polarity { inst } {
    return [dict get {sg13g2_tiehi high sg13g2_tielo low} [[$inst getMaster] getName]]
  }

  proc is_tie { inst } {
    return [string match sg13g2_tie* [[$inst getMaster] getName]]
  }

  # The supply that a tied pin needs, by the rule of the domain assignment:
  # an always-on input needs an always-on tie, except a clamp's data pin,
  # which is fed from VDD_EQ
  proc load_domain { iterm } {
    set inst [$iterm getInst]
    if { [domains::always_on $inst]
         && !([string match u_aon/u_clamp_* [$inst getName]] && [[$iterm getMTerm] getName] eq "A") } {
      return VDD
    }
    return VDD_EQ
  }

  # Half the perimeter of the box around points {x y ...}, in database units
  proc extent { points } {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    return [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  }

  # Split points {x y name ...} by recursive bisection along the longer
  # side into as few groups of at most limit as bisection gives, and split
  # on while a group is wider than max_extent. Points are sorted by name
  # first, so that equal coordinates always fall the same way.
  proc cluster { points limit max_extent } {
    set count [llength $points]
    if { $count <= 1 || ($count <= $limit && [extent $points] <= $max_extent) } {
      return [list $points]
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set dx [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
    set dy [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
    set along  [expr { $dx >= $dy ? 0 : 1 }]
    set across [expr { 1 - $along }]
    set sorted [lsort -dictionary -index 2 $points]
    set sorted [lsort -integer -index $across $sorted]
    set sorted [lsort -integer -index $along $sorted]
    set parts [expr { max(2, ($count + $limit - 1) / $limit) }]
    set cut [expr { ($count * ($parts / 2) + $parts - 1) / $parts }]
    return [concat [cluster [lrange $sorted 0 [expr { $cut - 1 }]] $limit $max_extent] \
                   [cluster [lrange $sorted $cut end] $limit $max_extent]]
  }

  # Ties by supply and polarity, those at the macros and the spare cells'
  proc count {} {
    set counts [dict create VDD_EQ,high 0 VDD_EQ,low 0 VDD,high 0 VDD,low 0 macros 0 spares 0]
    foreach inst [[ord::get_db_block] getInsts] {
      if { ![is_tie $inst] } {
        continue
      }
      set supply [expr { [domains::always_on $inst] ? "VDD" : "VDD_EQ" }]
      dict incr counts $supply,[polarity $inst]
      if { [string match spare_* [$inst getName]] } {
        dict incr counts spares
      }
      foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
        if { [[[$iterm getInst] getMaster] isBlock] } {
          dict incr counts macros
          break
        }
      }
    }
    set total [expr { [dict get $counts VDD_EQ,high] + [dict get $counts VDD_EQ,low]
                      + [dict get $counts VDD,high] + [dict get $counts VDD,low] }]
    return [format "%d ties: VDD_EQ %d high, %d low; VDD %d high, %d low; %d at the macros, %d of the spare cells" \
      $total [dict get $counts VDD_EQ,high] [dict get $counts VDD_EQ,low] \
      [dict get $counts VDD,high] [dict get $counts VDD,low] [dict get $counts macros] [dict get $counts spares]]
  }

  # Share the tie cells: each keeps at most max_loads pins of one polarity
  # and supply, of one band and of one macro or of neighbouring cells, no
  # further apart than max_extent um (half the perimeter of their box).
  # The spare cells' ties and the ties of output ports stay as they are.
  # It calls on domains.tcl and reset_tree.tcl, which must be sourced first.
  proc share { max_loads max_extent } {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    puts "ties: before, [count]"

    # Gather the tied pins
    set loads [dict create]
    set old_ties {}
    foreach inst [lsort -dictionary [lmap inst [$block getInsts] { $inst getName }]] {
      set inst [$block findInst $inst]
      if { ![is_tie $inst] || [$inst isDoNotTouch] } {
        continue
      }
      set net [[$inst getFirstOutput] getNet]
      if { $net eq "NULL" || [$net getBTermCount] > 0 } {
        continue
      }
      set band ""
      if { [$inst getGroup] ne "NULL" && ![string match aon_* [[$inst getGroup] getName]] } {
        set band [[$inst getGroup] getName]
      }
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set macro ""
        if { [[[$iterm getInst] getMaster] isBlock] } {
          set macro [[$iterm getInst] getName]
        }
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set key [list [polarity $inst] [load_domain $iterm] $band $macro]
        dict lappend loads $key [concat [reset_tree::location $iterm] [list $name $iterm $inst]]
      }
      lappend old_ties $inst
    }

    # Group them and keep one tie a group
    set macro_boxes [reset_tree::macro_boxes]
    set keep_out_switched [concat $macro_boxes [reset_tree::always_on_boxes]]
    set kept [dict create]
    set made 0
    set worst_extent 0
    set limit [expr { round($max_extent * $dbu) }]
    foreach key [lsort -dictionary [dict keys $loads]] {
      lassign $key polarity supply band macro
      foreach group [cluster [dict get $loads $key] $max_loads $limit] {
        # Keep the tie of lowest name that no other group has kept
        set candidates [lsort -unique -dictionary [lmap point $group { [lindex $point 4] getName }]]
        set tie ""
        foreach name $candidates {
          if { ![dict exists $kept $name] } {
            set tie [$block findInst $name]
            break
          }
        }
        if { $tie eq "" } {
          set master [[ord::get_db] findMaster [dict get {high sg13g2_tiehi low sg13g2_tielo} $polarity]]
          set name [domains::free_name [[[lindex $group 0 3] getInst] getName]]
          set tie [odb::dbInst_create $block $master $name]
          [$tie getFirstOutput] connect [odb::dbNet_create $block $name]
          incr made
        }
        dict set kept [$tie getName] 1
        set net [[$tie getFirstOutput] getNet]
        foreach point $group {
          set iterm [lindex $point 3]
          if { [$iterm getNet] ne $net } {
            domains::move_load $iterm $net
          }
        }

        # Place it at the centroid of its pins, outside every macro's
        # keep-out, and for a switched tie outside the always-on region
        set x [expr { [tcl::mathop::+ {*}[lmap point $group { lindex $point 0 }]] / double([llength $group]) }]
        set y [expr { [tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / double([llength $group]) }]
        set master [$tie getMaster]
        set keep_out [expr { $supply eq "VDD" ? $macro_boxes : $keep_out_switched }]
        lassign [reset_tree::spot $x $y [$master getWidth] [$master getHeight] $keep_out] lx ly
        $tie setLocation [expr { round($lx) }] [expr { round($ly) }]
        $tie setPlacementStatus PLACED

        # Join the group of its supply and band, inside that group's region
        if { $supply eq "VDD" } {
          set target [domains::always_on_group $tie]
        } elseif { $band ne "" } {
          set target [$block findGroup $band]
        } else {
          set target "NULL"
        }
        if { [$tie getGroup] ne $target } {
          if { [$tie getGroup] ne "NULL" } {
            [$tie getGroup] removeInst $tie
          }
          if { $target ne "NULL" } {
            $target addInst $tie
          }
        }
        if { $target ne "NULL" && [$target getRegion] ne "NULL" } {
          set fence ""
          set best ""
          foreach part [[$target getRegion] getBoundaries] {
            set distance [expr { max(0, [$part xMin] - $x, $x - [$part xMax]) + max(0, [$part yMin] - $y, $y - [$part yMax]) }]
            if { $best eq "" || $distance < $best } {
              set best $distance
              set fence [list [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
            }
          }
          lassign [reset_tree::spot $x $y [$master getWidth] [$master getHeight] $keep_out $fence] lx ly
          $tie setLocation [expr { round($lx) }] [expr { round($ly) }]
        }

        set worst_extent [expr { max($worst_extent, [extent $group]) }]
      }
    }

    # Remove the ties left without loads
    set removed 0
    foreach inst $old_ties {
      if { [dict exists $kept [$inst getName]] } {
        continue
      }
      set net [[$inst getFirstOutput] getNet]
      if { [$net getITermCount] > 1 || [$net getBTermCount] > 0 } {
        utl::error FLW 965 "Tie cell [$inst getName] still drives pins that no group took."
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }

    # Keep the shared nets whole. The repair after placement would
    # otherwise give each macro pin a tie of its own again.
    dict for { name unused } $kept {
      set tie [$block findInst $name]
      $tie setDoNotTouch 1
      [[$tie getFirstOutput] getNet] setDoNotTouch 1
    }

    set worst_fanout 0
    foreach inst [$block getInsts] {
      if { [is_tie $inst] } {
        set net [[$inst getFirstOutput] getNet]
        set worst_fanout [expr { max($worst_fanout, [$net getITermCount] + [$net getBTermCount] - 1) }]
      }
    }
    puts "ties: [dict size $kept] kept or made ($made new), $removed removed"
    puts [format "ties: worst fanout %d, worst extent of a group %.1f um" $worst_fanout [expr { $worst_extent / double($dbu) }]]
    puts "ties: after, [count]"
  }
}
