# Reset trees

namespace eval reset_tree {
  # The library's fanout limit
  variable fanout 8
  variable buffers {}
  variable nets {}
  variable count 0

  proc block {} {
    return [ord::get_db_block]
  }

  proc location { iterm } {
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      set box [[$iterm getInst] getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    return [list $x $y]
  }

  proc inside { x y box } {
    return [expr { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] }]
  }

  # Macro boxes with their halos, as {x0 y0 x1 y1}
  proc macro_boxes {} {
    set boxes {}
    foreach inst [[block] getInsts] {
      if { ![[$inst getMaster] isBlock] } {
        continue
      }
      set box [$inst getBBox]
      set halo [$inst getHalo]
      set margin [expr { $halo eq "NULL" ? 0 : [$halo xMin] }]
      lappend boxes [list [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
        [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]]
    }
    return $boxes
  }

  proc always_on_boxes {} {
    set boxes {}
    foreach name {aon_strip aon_block} {
      foreach part [[[block] findRegion $name] getBoundaries] {
        lappend boxes [list [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
      }
    }
    return $boxes
  }

  # The macro rows as y intervals, south to north, rows that touch merged
  proc macro_rows {} {
    set rows {}
    foreach box [lsort -integer -index 1 [macro_boxes]] {
      lassign $box x0 y0 x1 y1
      if { [llength $rows] > 0 && $y0 <= [lindex $rows end 1] } {
        lset rows end 1 [expr { max([lindex $rows end 1], $y1) }]
      } else {
        lappend rows [list $y0 $y1]
      }
    }
    return $rows
  }

  # Column and band of a point, as a name such as pair0_band_a. Columns
  # are the fifths of the core, bands the rows between the macro rows.
  proc region_name { x y } {
    variable rows
    variable columns
    set core [[block] getCoreArea]
    set column [expr { min(4, max(0, int(5.0 * ($x - [$core xMin]) / [$core dx]))) }]
    set gaps {south band_a band_b}
    set band ""
    set i 0
    foreach row $rows {
      lassign $row bottom top
      if { $y < $bottom } {
        set band [expr { $i < [llength $gaps] ? [lindex $gaps $i] : "band_$i" }]
        break
      }
      if { $y < $top } {
        set band row[expr { $i + 1 }]
        break
      }
      incr i
    }
    if { $band eq "" } {
      set band [expr { $i < [llength $gaps] ? [lindex $gaps $i] : "band_$i" }]
    }
    return [lindex $columns $column]_$band
  }

  # Move a cell of the given size, centred at x y, out of every keep-out
  # box to the nearest free side inside the core, or into the box
  # fence when one is given. Returns the lower left corner.
  proc spot { x y width height keep_out { fence "" } } {
    set core [[block] getCoreArea]
    set lx [expr { $x - $width / 2 }]
    set ly [expr { $y - $height / 2 }]
    for { set round 0 } { $round < 4 } { incr round } {
      set moved 0
      foreach box $keep_out {
        lassign $box x0 y0 x1 y1
        if { $lx + $width <= $x0 || $lx >= $x1 || $ly + $height <= $y0 || $ly >= $y1 } {
          continue
        }
        set moves {}
        foreach move [list \
          [list [expr { $lx + $width - $x0 }] [expr { $x0 - $width }] $ly] \
          [list [expr { $x1 - $lx }] $x1 $ly] \
          [list [expr { $ly + $height - $y0 }] $lx [expr { $y0 - $height }]] \
          [list [expr { $y1 - $ly }] $lx $y1]] {
          lassign $move distance to_x to_y
          if { $to_x >= [$core xMin] && $to_x + $width <= [$core xMax]
               && $to_y >= [$core yMin] && $to_y + $height <= [$core yMax] } {
            lappend moves $move
          }
        }
        if { [llength $moves] > 0 } {
          lassign [lindex [lsort -real -index 0 $moves] 0] distance lx ly
          set moved 1
        }
      }
      if { !$moved } {
        break
      }
    }
    if { $fence ne "" } {
      lassign $fence x0 y0 x1 y1
      set lx [expr { min(max($lx, $x0), $x1 - $width) }]
      set ly [expr { min(max($ly, $y0), $y1 - $height) }]
    }
    set lx [expr { min(max($lx, [$core xMin]), [$core xMax] - $width) }]
    set ly [expr { min(max($ly, [$core yMin]), [$core yMax] - $height) }]
    return [list $lx $ly]
  }

  # Load pins of a net through any buffers on it, and those buffers
  proc sinks { net } {
    set found {}
    set passed {}
    set queue [list $net]
    while { [llength $queue] > 0 } {
      set queue [lassign $queue net]
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [domains::is_buffer $inst] } {
          lappend passed $inst
          lappend queue [[$inst getFirstOutput] getNet]
        } else {
          lappend found $iterm
        }
      }
    }
    return [list $found $passed]
  }

  # Nets that leave a synchronizer, and beyond them the outputs of
  # inverters that they drive, each the root of a tree of its own
  proc reset_nets { synchronizer } {
    set roots {}
    foreach inst [[block] getInsts] {
      if { ![string match $synchronizer/* [$inst getName]] } {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { ![$iterm isOutputSignal] || $net eq "NULL" } {
          continue
        }
        foreach load [$net getITerms] {
          if { ![string match $synchronizer/* [[$load getInst] getName]] } {
            lappend roots $net
            break
          }
        }
      }
    }
    if { [llength $roots] == 0 } {
      utl::error FLW 994 "No net leaves the synchronizer $synchronizer."
    }

    # A net that reaches no reset pin (the last stage's scan path) is none
    set nets {}
    while { [llength $roots] > 0 } {
      set roots [lassign $roots net]
      set resets 0
      foreach iterm [lindex [sinks $net] 0] {
        if { [string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]] } {
          lappend roots [[[$iterm getInst] getFirstOutput] getNet]
        } elseif { [[$iterm getMTerm] getName] eq "RESET_B" } {
          set resets 1
        }
      }
      if { $resets } {
        lappend nets $net
      }
    }
    return $nets
  }

  proc add_buffer { cell stem x y keep_out { fence "" } } {
    variable buffers
    variable count
    set master [[ord::get_db] findMaster $cell]
    set name [domains::free_name ${stem}_[incr count]]
    set inst [odb::dbInst_create [block] $master $name]
    set net [odb::dbNet_create [block] $name]
    [$inst findITerm X] connect $net
    lassign [spot $x $y [$master getWidth] [$master getHeight] $keep_out $fence] lx ly
    $inst setLocation [expr { round($lx) }] [expr { round($ly) }]
    $inst setPlacementStatus PLACED
    lappend buffers $inst
    return $inst
  }

  # Split points {x y item} by recursive bisection along the longer side
  # into clusters of at most limit, as many as needed and nearly full
  proc clusters { points limit } {
    set count [llength $points]
    if { $count <= $limit } {
      return [list $points]
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set dx [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
    set dy [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
    set sorted [lsort -real -index [expr { $dx >= $dy ? 0 : 1 }] $points]
    set parts [expr { ($count + $limit - 1) / $limit }]
    set cut [expr { round(double($count) * ($parts / 2) / $parts) }]
    return [concat [clusters [lrange $sorted 0 [expr { $cut - 1 }]] $limit] \
                   [clusters [lrange $sorted $cut end] $limit]]
  }

  # Buffer load pins level by level, each buffer at the centroid of its
  # cluster, until one buffer drives them all. The first cell drives the
  # sinks, the second every level above. Returns the top buffer and the
  # number of levels.
  proc branch { iterms cells stem keep_out { fence "" } } {
    variable fanout
    set points [lmap iterm $iterms { concat [location $iterm] [list $iterm] }]
    set level 0
    while { $level == 0 || [llength $points] > 1 } {
      set cell [lindex $cells [expr { min($level, [llength $cells] - 1) }]]
      set next {}
      foreach cluster [clusters $points $fanout] {
        set x [expr { [tcl::mathop::+ {*}[lmap point $cluster { lindex $point 0 }]] / double([llength $cluster]) }]
        set y [expr { [tcl::mathop::+ {*}[lmap point $cluster { lindex $point 1 }]] / double([llength $cluster]) }]
        set buffer [add_buffer $cell $stem $x $y $keep_out $fence]
        set net [[$buffer findITerm X] getNet]
        foreach point $cluster {
          domains::move_load [lindex $point 2] $net
        }
        lappend next [concat [location [$buffer findITerm A]] [list [$buffer findITerm A]]]
      }
      set points $next
      incr level
    }
    return [list [[lindex $points 0 2] getInst] $level]
  }

  # Join a switched buffer to the band whose region holds it, because
  # legalization keeps every other cell out of the bands
  proc join_band { inst } {
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    foreach group [[block] getGroups] {
      set region [$group getRegion]
      if { [string match aon_* [$group getName]] || $region eq "NULL" } {
        continue
      }
      foreach part [$region getBoundaries] {
        if { [inside $x $y $part] } {
          $group addInst $inst
          return
        }
      }
    }
  }

  # Trunk taps along the line y: one in the middle of every stretch free
  # of macros, and more between them where they lie further apart than
  # spacing. Taps that fall on a macro are moved off it by spot.
  proc taps { y spacing keep_out } {
    set core [[block] getCoreArea]
    set blocked {}
    foreach box $keep_out {
      lassign $box x0 y0 x1 y1
      if { $y >= $y0 && $y < $y1 } {
        lappend blocked [list $x0 $x1]
      }
    }
    set free {}
    set from [$core xMin]
    foreach span [lsort -integer -index 0 $blocked] {
      lassign $span x0 x1
      if { $x0 > $from } {
        lappend free [list $from $x0]
      }
      set from [expr { max($from, $x1) }]
    }
    if { $from < [$core xMax] } {
      lappend free [list $from [$core xMax]]
    }
    set minimum [expr { round(10.0 * [[block] getDbUnitsPerMicron]) }]
    set points {}
    foreach span $free {
      lassign $span x0 x1
      if { $x1 - $x0 >= $minimum } {
        lappend points [expr { ($x0 + $x1) / 2.0 }]
      }
    }
    set taps {}
    foreach x [lsort -real $points] {
      if { [llength $taps] > 0 } {
        set last [lindex $taps end]
        set pieces [expr { int(ceil(($x - $last) / double($spacing))) }]
        for { set i 1 } { $i < $pieces } { incr i } {
          lappend taps [expr { $last + $i * ($x - $last) / $pieces }]
        }
      }
      lappend taps $x
    }
    return $taps
  }

  proc keep { inst } {
    variable nets
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if { ([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] ne "NULL" } {
        lappend nets [$iterm getNet]
      }
    }
  }

  # Size each tree buffer up, along its list, while the slew at its loads
  # exceeds the target
  proc size_up { sizes target } {
    variable buffers
    for { set round 0 } { $round < 3 } { incr round } {
      estimate_parasitics -placement
      set changed 0
      foreach inst $buffers {
        set cell [[$inst getMaster] getName]
        foreach list $sizes {
          set i [lsearch $list $cell]
          if { $i >= 0 } {
            break
          }
        }
        if { $i < 0 || $i == [llength $list] - 1 } {
          continue
        }
        set slew 0.0
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
          if { [$iterm isInputSignal] } {
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set slew [expr { max($slew, [get_property $pin slew_max]) }]
          }
        }
        if { $slew > $target } {
          $inst swapMaster [[ord::get_db] findMaster [lindex $list [expr { $i + 1 }]]]
          incr changed
        }
      }
      puts "reset tree: $changed buffers sized up"
      if { $changed == 0 } {
        break
      }
    }
  }

  # Remove the buffers that a tree took the loads of
  proc drop { insts } {
    foreach inst [lsort -unique $insts] {
      set net [[$inst getFirstOutput] getNet]
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
      if { [$net getITermCount] == 0 && [$net getBTermCount] == 0 } {
        odb::dbNet_destroy $net
      }
    }
  }

  # Bring the gates between a reset port and its synchronizers to the
  # synchronizers. In the test modes the port drives the whole tree
  # through them, but global placement leaves them among their other
  # inputs, hundreds of microns from the pin.
  proc gather { port synchronizers } {
    set block [block]
    set gates [dict create]
    set stack [list [list [[$block findBTerm $port] getNet] {}]]
    while { [llength $stack] > 0 } {
      set stack [lassign $stack entry]
      lassign $entry net path
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { ![$iterm isInputSignal] || $inst in $path } {
          continue
        }
        set reached 0
        foreach synchronizer $synchronizers {
          if { [string match $synchronizer/* [$inst getName]] } {
            set reached 1
          }
        }
        if { $reached } {
          foreach gate $path {
            if { ![domains::on_port $gate] } {
              dict set gates $gate $inst
            }
          }
          continue
        }

        # Follow gates only, a few deep
        set master [$inst getMaster]
        if { [$master isBlock] || [$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE] ne "NULL"
             || [llength $path] >= 4 || [$inst getFirstOutput] eq "NULL" } {
          continue
        }
        lappend stack [list [[$inst getFirstOutput] getNet] [concat $path [list $inst]]]
      }
    }
    dict for { gate target } $gates {
      $gate setLocation {*}[$target getLocation]
      if { [$gate getGroup] ne [$target getGroup] } {
        if { [$gate getGroup] ne "NULL" } {
          [$gate getGroup] removeInst $gate
        }
        if { [$target getGroup] ne "NULL" } {
          [$target getGroup] addInst $gate
        }
      }
    }
    puts "reset tree: [dict size $gates] gates between $port and its synchronizers moved beside them"
  }

  # Put a trunk buffer on a free site of its row and fix it there. The
  # channels fill with repair buffers, and legalization moved free taps up
  # to 280 um out of them.
  proc anchor { inst } {
    set block [block]
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set best ""
    foreach row [$block getRows] {
      set box [$row getBBox]
      set distance [expr { abs([$box yMin] - $y) }]
      if { $x >= [$box xMin] && $x + $width <= [$box xMax] && ($best eq "" || $distance < [lindex $best 0]) } {
        set best [list $distance $row]
      }
    }
    set row [lindex $best 1]
    set box [$row getBBox]
    set pitch [$row getSpacing]
    set y [$box yMin]
    set fixed {}
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if { [$other getPlacementStatus] in {FIRM LOCKED FIXED COVER} && $other ne $inst
           && [$other_box yMax] > $y && [$other_box yMin] < $y + $height } {
        lappend fixed [list [$other_box xMin] [$other_box xMax]]
      }
    }
    set start [expr { [$box xMin] + round(double($x - [$box xMin]) / $pitch) * $pitch }]
    for { set step 0 } { $step < 200 } { incr step } {
      set x [expr { $start + (($step % 2) ? -1 : 1) * (($step + 1) / 2) * $pitch }]
      if { $x < [$box xMin] || $x + $width > [$box xMax] } {
        continue
      }
      set clear 1
      foreach span $fixed {
        if { $x < [lindex $span 1] && $x + $width > [lindex $span 0] } {
          set clear 0
          break
        }
      }
      if { $clear } {
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        return
      }
    }
    utl::error FLW 995 "No free site in [$row getName] for [$inst getName]."
  }

  # Datapath reset trees: from each synchronizer a trunk along the
  # horizontal centreline, with a tap in each channel between macro
  # columns, and a clustered branch for every column and band. Every
  # buffer stays on VDD_EQ, out of the always-on region. The default
  # spacing puts taps in the channels alone, because added taps between
  # them at 500 um made the farthest sink 0.3 ns later.
  proc build_datapath { synchronizers trunk_cell branch_cells { spacing_um 1000 } } {
    variable fanout
    variable rows
    variable columns {pair0 pair1 hub pair2 pair3}
    variable buffers
    set block [block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set rows [macro_rows]
    set keep_out [concat [macro_boxes] [always_on_boxes]]
    set centre [expr { ([$core yMin] + [$core yMax]) / 2 }]
    set tap_xs [taps $centre [expr { $spacing_um * $dbu }] $keep_out]
    set first [llength $buffers]

    foreach synchronizer $synchronizers {
      set stem reset_[string map {u_rst_ ""} [file tail $synchronizer]]
      foreach net [reset_nets $synchronizer] {
        lassign [sinks $net] iterms passed
        if { [llength $iterms] <= $fanout } {
          puts "reset tree: [$net getName], [llength $iterms] sinks, left to the repairs"
          continue
        }
        set driver [$net getFirstOutput]
        lassign [location $driver] root_x root_y

        # Branches by column and band
        set groups [dict create]
        foreach iterm $iterms {
          lassign [location $iterm] x y
          dict lappend groups [region_name $x $y] $iterm
        }
        set tops {}
        set depth 0
        dict for { name members } $groups {
          lassign [branch $members $branch_cells ${stem}_$name $keep_out] top levels
          lappend tops $top
          set depth [expr { max($depth, $levels) }]
        }

        # Root beside the synchronizer, trunk taps chained west and east
        set root [add_buffer $trunk_cell ${stem}_root $root_x $root_y $keep_out]
        [$root findITerm A] connect $net
        set west [lsort -real -decreasing [lmap x $tap_xs { if { $x < $root_x } { set x } else { continue } }]]
        set east [lsort -real -increasing [lmap x $tap_xs { if { $x >= $root_x } { set x } else { continue } }]]
        set drivers [list $root]
        set room [dict create $root [expr { $fanout - ([llength $west] > 0) - ([llength $east] > 0) }]]
        foreach side [list $west $east] {
          set previous $root
          set index 0
          foreach x $side {
            incr index
            set tap [add_buffer $trunk_cell ${stem}_trunk $x $centre $keep_out]
            anchor $tap
            [$tap findITerm A] connect [[$previous findITerm X] getNet]
            dict set room $tap [expr { $fanout - ($index < [llength $side]) }]
            lappend drivers $tap
            set previous $tap
          }
        }

        # Hang each branch on the nearest driver with room
        set pairs {}
        foreach top $tops {
          lassign [location [$top findITerm A]] x y
          foreach tap $drivers {
            lassign [location [$tap findITerm X]] tap_x tap_y
            lappend pairs [list [expr { abs($x - $tap_x) + abs($y - $tap_y) }] $top $tap]
          }
        }
        set hung [dict create]
        foreach pair [lsort -real -index 0 $pairs] {
          lassign $pair distance top tap
          if { [dict exists $hung $top] || [dict get $room $tap] == 0 } {
            continue
          }
          [$top findITerm A] connect [[$tap findITerm X] getNet]
          dict incr room $tap -1
          dict set hung $top $tap
        }
        if { [dict size $hung] != [llength $tops] } {
          utl::error FLW 991 "The trunk of [$net getName] has no room for [expr { [llength $tops] - [dict size $hung] }] branches."
        }
        drop $passed
        puts [format "reset tree: %s, %d sinks in %d branches of up to %d levels, %d trunk buffers" \
          [$net getName] [llength $iterms] [llength $tops] $depth [llength $drivers]]
      }
    }

    # Keep them on VDD_EQ and in the bands that hold them
    foreach inst [lrange $buffers $first end] {
      if { [domains::always_on $inst] || [domains::region_group $inst] ne "NULL" } {
        utl::error FLW 992 "Reset buffer [$inst getName] lies in the always-on domain."
      }
      join_band $inst
    }
  }

  # The always-on reset tree: a clustered tree from the synchronizer, its
  # buffers members of the always-on group that holds the sinks, since a
  # buffer on VDD_EQ would leave them unknown in standby
  proc build_always_on { synchronizer branch_cells } {
    variable fanout
    variable buffers
    set block [block]
    set first [llength $buffers]
    foreach net [reset_nets $synchronizer] {
      lassign [sinks $net] iterms passed
      if { [llength $iterms] <= $fanout } {
        puts "reset tree: [$net getName], [llength $iterms] sinks, left to the repairs"
        continue
      }
      set votes [dict create]
      foreach iterm $iterms {
        if { ![domains::always_on [$iterm getInst]] } {
          utl::error FLW 993 "[[$iterm getInst] getName] on [$net getName] is not always-on."
        }
        dict incr votes [[[$iterm getInst] getGroup] getName]
      }
      set name [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      set group [$block findGroup $name]
      set part [lindex [[$group getRegion] getBoundaries] 0]
      set fence [list [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
      lassign [branch $iterms $branch_cells reset_[string map {u_rst_ ""} [file tail $synchronizer]] {} $fence] top levels
      [$top findITerm A] connect $net
      drop $passed
      foreach inst [lrange $buffers $first end] {
        $group addInst $inst
      }
      puts [format "reset tree: %s, %d sinks in %d levels, %d buffers in %s" \
        [$net getName] [llength $iterms] $levels [expr { [llength $buffers] - $first }] $name]
    }
  }

  # Size the trees, then keep the repairs off their buffers and nets
  proc finish { sizes slew_target } {
    variable buffers
    variable nets
    size_up $sizes $slew_target
    foreach inst $buffers {
      keep $inst
    }
    foreach net [lsort -unique $nets] {
      $net setDoNotTouch 1
    }
    puts "reset tree: [llength $buffers] buffers and [llength [lsort -unique $nets]] nets kept from repair"
  }
}
