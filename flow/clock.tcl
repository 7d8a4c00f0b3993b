# Clock tree

namespace eval tree {
  proc um { dbu } {
    return [expr { $dbu / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
  }

  proc centre { box } {
    return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }

  proc sta_pin { iterm } {
    return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }

  proc is_macro { inst } {
    return [[$inst getMaster] isBlock]
  }

  # Whether a timer's cell is a macro, by its master in the database
  proc is_macro_cell { cell } {
    set master [[ord::get_db] findMaster [get_property $cell ref_name]]
    return [expr { $master ne "NULL" && [$master isBlock] }]
  }

  proc clock_iterms { inst } {
    set iterms {}
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set pin [sta_pin $iterm]
      if { $pin ne "" && [get_property $pin is_clock] } {
        lappend iterms $iterm
      }
    }
    return $iterms
  }

  # Late rising arrival at a pin, which is the slow corner's with both loaded
  proc arrival { pin } {
    set value [get_property $pin arrival_max_rise]
    if { $value eq "" || abs($value) > 1e6 } {
      utl::error FLW 951 "[get_full_name $pin] has no clock arrival."
    }
    return $value
  }

  proc mean { values } {
    return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
  }

  # Register clock pins of a clock, macros and clock gates left out
  proc register_pins { clock } {
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if { [is_macro_cell $cell] } {
        continue
      }
      set gate 0
      foreach out [get_pins -of_objects $cell -filter "direction == output"] {
        if { [sta::is_clock $out] } {
          set gate 1
        }
      }
      if { !$gate } {
        lappend pins $pin
      }
    }
    return $pins
  }

  proc mean_latency { clock } {
    return [mean [lmap pin [register_pins $clock] { arrival $pin }]]
  }

  # Take the macros' clock pins off the tree, so that the tree builder does
  # not balance them with the registers. Each macro keeps the name of its
  # clock net.
  proc detach_macros {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
      if { ![is_macro $inst] } {
        continue
      }
      set iterms [clock_iterms $inst]
      if { [llength $iterms] == 0 } {
        continue
      }
      set net [[lindex $iterms 0] getNet]
      odb::dbStringProperty_create $inst clock_net [$net getName]
      foreach iterm $iterms {
        $iterm disconnect
      }
      incr count
    }
    puts "tree: $count macros taken off the clock net"
  }

  # The registers that a macro exchanges data with: those that capture its
  # read data and those that launch its write data
  proc lane_registers { inst } {
    set name [$inst getName]
    set cells {}
    set reads [get_pins -quiet $name/A_DOUT*]
    if { [llength $reads] > 0 } {
      foreach pin [get_fanout -from $reads -endpoints_only -flat] {
        if { ![catch { get_cells -of_objects $pin } cell] } {
          lappend cells $cell
        }
      }
    }
    set writes [get_pins -quiet $name/B_DIN*]
    if { [llength $writes] > 0 } {
      foreach pin [get_fanin -to $writes -startpoints_only -flat] {
        if { ![catch { get_cells -of_objects $pin } cell] } {
          lappend cells $cell
        }
      }
    }
    set pins {}
    foreach cell [lsort -unique $cells] {
      if { [is_macro_cell $cell] } {
        continue
      }
      foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock==1"] {
        lappend pins $pin
      }
    }
    return $pins
  }

  # Nets of the buffered tree below a root net, each with its driver, its
  # depth and whether it carries the root's polarity
  proc tree_nets { root } {
    set found {}
    set queue [list [list $root 0 1]]
    while { [llength $queue] > 0 } {
      set queue [lassign $queue entry]
      lassign $entry net depth upright
      lappend found $entry
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set cell [get_lib_cells -of_objects [get_cells -quiet [$inst getName]]]
        if { $cell eq "" } {
          continue
        }
        set buffer [get_property $cell is_buffer]
        set inverter [get_property $cell is_inverter]
        if { !$buffer && !$inverter } {
          continue
        }
        set out [[$inst getFirstOutput] getNet]
        lappend queue [list $out [expr { $depth + 1 }] [expr { $inverter ? !$upright : $upright }]]
      }
    }
    return $found
  }

  # Hang each macro's clock pins on the tree net whose arrival lies the
  # lead ahead of its lane registers, through a buffer of its own beside
  # the pins, and add buffers before the pins until the arrival is within
  # a step of the aim. The search keeps to nets that have a pin within
  # reach of the macro's clock pins and room for one more load.
  proc attach_macros { lead cell reach fanout } {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $cell]
    set roots [dict create]
    set macros {}
    foreach inst [$block getInsts] {
      set property [odb::dbStringProperty_find $inst clock_net]
      if { $property ne "NULL" } {
        lappend macros $inst
        dict set roots [$property getValue] 1
      }
    }
    set taps {}
    foreach root [dict keys $roots] {
      foreach entry [tree_nets [$block findNet $root]] {
        lassign $entry net depth upright
        set driver [$net getFirstOutput]
        if { !$upright || $driver eq "NULL" } {
          continue
        }
        lappend taps [list $net $driver [arrival [sta_pin $driver]]]
      }
    }

    set report {}
    foreach inst $macros {
      set name [$inst getName]
      set iterms {}
      foreach mterm [[$inst getMaster] getMTerms] {
        set iterm [$inst getITerm $mterm]
        if { [$iterm getNet] eq "NULL" && [get_property [sta_pin $iterm] is_clock] } {
          lappend iterms $iterm
        }
      }
      set lanes [lane_registers $inst]
      if { [llength $lanes] == 0 } {
        utl::error FLW 952 "$name exchanges data with no register."
      }
      set aim [expr { [mean [lmap pin $lanes { arrival $pin }]] - $lead }]

      # Place the buffer on the pins' side of the macro, clear of its keep-out
      lassign [centre [[lindex $iterms 0] getBBox]] x y
      set box [$inst getBBox]
      set halo [expr { round(8.0 * $dbu) }]
      set y [expr { $y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - $halo : [$box yMax] + $halo }]

      # Taps within reach that arrive ahead of the aim, latest first, else
      # the nearest one that does
      set near {}
      set far {}
      foreach tap $taps {
        lassign $tap net driver time
        if { $time > $aim - 0.06 || [llength [$net getITerms]] > $fanout } {
          continue
        }
        set distance ""
        foreach iterm [$net getITerms] {
          lassign [centre [[$iterm getInst] getBBox]] tx ty
          set d [expr { abs($tx - $x) + abs($ty - $y) }]
          if { $distance eq "" || $d < $distance } {
            set distance $d
          }
        }
        if { $distance <= $reach * $dbu } {
          lappend near [list $net $time]
        } else {
          lappend far [list $net $distance]
        }
      }
      set candidates [lmap entry [lsort -real -decreasing -index 1 $near] { lindex $entry 0 }]
      if { [llength $far] > 0 } {
        lappend candidates [lindex [lsort -real -increasing -index 1 $far] 0 0]
      }
      if { [llength $candidates] == 0 } {
        utl::error FLW 953 "No net of the tree arrives early enough for $name."
      }

      set stem clock_macro_[regsub -all {[/\[\]]} [file dirname $name] _]
      set buffer [odb::dbInst_create $block $master $stem]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block $stem]
      $output setSigType CLOCK
      [$buffer getFirstOutput] connect $output
      foreach iterm $iterms {
        $iterm connect $output
      }
      set pins [lmap iterm $iterms { sta_pin $iterm }]

      # Take the latest tap that does not arrive past the aim through the
      # buffer
      set input [$buffer findITerm A]
      foreach net $candidates {
        $input connect $net
        estimate_parasitics -placement
        set time [arrival [lindex $pins 0]]
        if { $time <= $aim + 0.06 } {
          break
        }
        $input disconnect
      }
      if { [$input getNet] eq "NULL" } {
        $input connect [lindex $candidates end]
        estimate_parasitics -placement
        set time [arrival [lindex $pins 0]]
      }

      # Pad up to the aim
      set added 1
      for { set step 0 } { $step < 12 && $time < $aim - 0.06 } { incr step } {
        insert_buffer -buffer_cell $cell -load_pins $pins -location [list [um $x] [um $y]] \
          -buffer_name ${stem}_delay -net_name ${stem}_delay
        estimate_parasitics -placement
        set time [arrival [lindex $pins 0]]
        incr added
      }
      set lane_mean [expr { $aim + $lead }]
      lappend report [format "tree: %-24s lanes %.3f ns, pins %.3f ns, %.3f ns ahead, %d buffers" \
        [file dirname $name] $lane_mean $time [expr { $lane_mean - $time }] $added]
    }
    foreach line $report {
      puts $line
    }
  }

  # Delay a clock at its port until its registers' mean latency is that of
  # the reference clock, by buffers in a chain along the port's edge
  proc balance { clock reference cell } {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set source [lindex [get_property [get_clocks $clock] sources] 0]
    set bterm [$block findBTerm [get_full_name $source]]
    set net [$bterm getNet]
    lassign [centre [$bterm getBBox]] x y
    set core [$block getCoreArea]
    set x [expr { max($x, [$core xMin]) }]
    set y [expr { min(max($y, [$core yMin]), [$core yMax] - 1) }]

    set target [mean_latency $reference]
    set start [mean_latency $clock]
    set count 0
    set latency $start
    set step 0.0
    while { $count < 40 } {
      set gap [expr { $target - $latency }]
      if { $count > 0 } {
        set step [expr { ($latency - $start) / $count }]
      }
      if { $gap <= $step / 2.0 || ($count == 0 && $gap <= 0) } {
        break
      }
      incr count
      insert_buffer -buffer_cell $cell -net [$net getName] \
        -location [list [um [expr { $x + $count * round(4.0 * $dbu) }]] [um $y]] \
        -buffer_name ${clock}_delay -net_name ${clock}_delay
      estimate_parasitics -placement
      set latency [mean_latency $clock]
    }
    puts [format "tree: %s mean latency %.3f ns to %.3f ns by %d buffers, %s %.3f ns" \
      $clock $start $latency $count $reference $target]
  }

  # The chain of buffers behind a clock's port that each drive one
  # buffer, the port's side first
  proc port_chain { clock } {
    set block [ord::get_db_block]
    set source [lindex [get_property [get_clocks $clock] sources] 0]
    set net [[$block findBTerm [get_full_name $source]] getNet]
    set chain {}
    while { 1 } {
      set loads {}
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } {
          lappend loads $iterm
        }
      }
      if { [llength $loads] != 1 } {
        break
      }
      set inst [[lindex $loads 0] getInst]
      if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst getFirstOutput] eq "NULL" } {
        break
      }
      lappend chain $inst
      set net [[$inst getFirstOutput] getNet]
    }
    return $chain
  }

  # Bring a clock's mean latency back to that of the reference clock, after
  # routing, by one buffer more or less at the port. Returns the nets whose
  # pins changed.
  proc rebalance { clock reference cell } {
    set block [ord::get_db_block]
    set gap [expr { [mean_latency $clock] - [mean_latency $reference] }]
    set chain [port_chain $clock]
    if { [llength $chain] == 0 } {
      return {}
    }
    set first [lindex $chain 0]
    set step [expr { [arrival [sta_pin [$first getFirstOutput]]] - [arrival [sta_pin [$first findITerm A]]] }]
    set input [[$first findITerm A] getNet]
    if { $gap > $step / 2.0 && [llength $chain] > 1 } {
      set output [[$first getFirstOutput] getNet]
      foreach iterm [$output getITerms] {
        if { [$iterm getInst] ne $first } {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $first
      odb::dbNet_destroy $output
      puts [format "tree: %s %.3f ns late of %s, one buffer of %.3f ns taken out" $clock $gap $reference $step]
      return [list $input]
    }
    if { $gap < -$step / 2.0 } {
      lassign [centre [$first getBBox]] x y
      insert_buffer -buffer_cell $cell -net [$input getName] -location [list [um $x] [um $y]] \
        -buffer_name ${clock}_delay -net_name ${clock}_delay
      puts [format "tree: %s %.3f ns early of %s, one buffer of %.3f ns put in" $clock [expr { -$gap }] $reference $step]
      return [list $input]
    }
    return {}
  }

  # Clock gates of the datapath and the registers that each one clocks
  # through the buffers of its branch
  proc gate_branches { pattern } {
    set branches {}
    foreach inst [[ord::get_db_block] getInsts] {
      if { ![string match $pattern [$inst getName]] || ![string match sg13g2_slgcp_* [[$inst getMaster] getName]] } {
        continue
      }
      set output [$inst findITerm GCLK]
      if { [$output getNet] eq "NULL" } {
        continue
      }
      set pins {}
      foreach entry [tree_nets [$output getNet]] {
        foreach iterm [[lindex $entry 0] getITerms] {
          if { ![$iterm isInputSignal] } {
            continue
          }
          set pin [sta_pin $iterm]
          if { $pin ne "" && [get_property $pin is_register_clock] } {
            lappend pins $pin
          }
        }
      }
      if { [llength $pins] > 0 } {
        lappend branches [list $inst $pins]
      }
    }
    return $branches
  }

  # Column of a place: five columns of equal width across the core
  proc column { x } {
    set core [[ord::get_db_block] getCoreArea]
    set width [expr { ([$core xMax] - [$core xMin]) / 5.0 }]
    return [expr { min(4, max(0, int(($x - [$core xMin]) / $width))) }]
  }

  proc pin_column { pin } {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    return [column [lindex [centre [$inst getBBox]] 0]]
  }

  # Mean latency of the registers of a clock by column, those behind the
  # gates of the datapath left out
  proc column_latencies { clock gated } {
    set sums [dict create]
    foreach pin [register_pins $clock] {
      if { [dict exists $gated [get_full_name $pin]] } {
        continue
      }
      set c [pin_column $pin]
      dict lappend sums $c [arrival $pin]
    }
    set means [dict create]
    dict for { c values } $sums {
      dict set means $c [mean $values]
    }
    return $means
  }

  # Take the clock gates of the datapath off the tree before the tree is
  # built, as the macros, so that the tree is balanced over the free
  # registers alone. Each gate keeps the name of its clock net.
  proc detach_gates { pattern } {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
      if { ![string match $pattern [$inst getName]] || ![string match sg13g2_slgcp_* [[$inst getMaster] getName]] } {
        continue
      }
      set clk [$inst findITerm CLK]
      set net [$clk getNet]
      if { $net eq "NULL" } {
        continue
      }
      odb::dbStringProperty_create $inst clock_net [$net getName]
      $clk disconnect
      incr count
    }
    puts "tree: $count clock gates taken off the clock net"
  }

  # Hang each gate of the datapath on the tree net whose arrival brings the
  # mean latency of its registers to that of the free registers of their
  # column, and add buffers before the gate where no net arrives late
  # enough. A gate taken off the tree is first hung where its branch would
  # arrive on time if the gate and its subtree took delay ns. A gate delays
  # its branch by about 0.4 ns against 0.16 ns for a leaf buffer, so the
  # gates hang higher in the tree than the free registers, which keep the
  # latency of the tree. The search keeps to nets of the tree's polarity
  # that have a pin within reach of the gate and room for one more load.
  proc attach_gates { pattern clock cell reach fanout tolerance delay rounds } {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set branches [gate_branches $pattern]
    if { [llength $branches] == 0 } {
      puts "tree: no clock gate matches $pattern"
      return
    }
    set gated [dict create]
    foreach branch $branches {
      foreach pin [lindex $branch 1] {
        dict set gated [get_full_name $pin] 1
      }
    }
    set roots {}
    foreach inst [$block getInsts] {
      if { [string match sg13g2_slgcp_* [[$inst getMaster] getName]] && ![string match $pattern [$inst getName]] } {
        set net [[$inst findITerm GCLK] getNet]
        if { $net ne "NULL" } {
          lappend roots $net
        }
      }
    }
    if { [llength $roots] == 0 } {
      set source [lindex [get_property [get_clocks $clock] sources] 0]
      lappend roots [[$block findBTerm [get_full_name $source]] getNet]
    }

    estimate_parasitics -placement
    set columns [column_latencies $clock $gated]
    for { set round 1 } { $round <= $rounds } { incr round } {
      # Nets of the free tree with their driver's arrival and loads
      set taps {}
      set loads [dict create]
      foreach root $roots {
        foreach entry [tree_nets $root] {
          lassign $entry net depth upright
          set driver [$net getFirstOutput]
          if { !$upright || $driver eq "NULL" } {
            continue
          }
          set count 0
          set gate_net 0
          foreach iterm [$net getITerms] {
            if { [$iterm isInputSignal] } {
              incr count
            } elseif { [string match $pattern [[$iterm getInst] getName]] } {
              set gate_net 1
            }
          }
          if { !$gate_net } {
            lappend taps [list $net [arrival [sta_pin $driver]]]
            dict set loads [$net getName] $count
          }
        }
      }
      set moved 0
      set padded 0
      set unplaced 0
      set worst 0.0
      foreach branch $branches {
        lassign $branch inst pins
        set clk [$inst findITerm CLK]
        lassign [centre [$inst getBBox]] x y
        set c [column $x]
        if { ![dict exists $columns $c] } {
          continue
        }
        set target [dict get $columns $c]
        if { [$clk getNet] eq "NULL" } {
          set aim [expr { $target - $delay }]
          set gap 1.0
        } else {
          set gap [expr { [mean [lmap pin $pins { arrival $pin }]] - $target }]
          set worst [expr { max($worst, abs($gap)) }]
          if { abs($gap) <= $tolerance } {
            continue
          }
          set aim [expr { [arrival [sta_pin $clk]] - $gap }]
        }
        if { $gap > 0 } {
          # The latest net within reach that arrives no later than the aim
          set best ""
          set best_time -1e9
          foreach tap $taps {
            lassign $tap net time
            if { $time > $aim + $tolerance / 2.0 || $time <= $best_time || [dict get $loads [$net getName]] >= $fanout } {
              continue
            }
            set near 0
            foreach iterm [$net getITerms] {
              lassign [centre [[$iterm getInst] getBBox]] tx ty
              if { abs($tx - $x) + abs($ty - $y) <= $reach * $dbu } {
                set near 1
                break
              }
            }
            if { $near } {
              set best $net
              set best_time $time
            }
          }
          set old [$clk getNet]
          if { $best eq "" && $old eq "NULL" } {
            # No net within reach: the nearest net with room that arrives in time
            set nearest ""
            foreach tap $taps {
              lassign $tap net time
              if { $time > $aim + $tolerance / 2.0 || [dict get $loads [$net getName]] >= $fanout } {
                continue
              }
              foreach iterm [$net getITerms] {
                lassign [centre [[$iterm getInst] getBBox]] tx ty
                set d [expr { abs($tx - $x) + abs($ty - $y) }]
                if { $nearest eq "" || $d < [lindex $nearest 1] } {
                  set nearest [list $net $d]
                }
              }
            }
            if { $nearest eq "" } {
              utl::error FLW 954 "No net of the tree arrives early enough for [$inst getName]."
            }
            set best [lindex $nearest 0]
            incr unplaced
          }
          if { $best ne "" && $best ne $old } {
            if { $old ne "NULL" } {
              $clk disconnect
              if { [dict exists $loads [$old getName]] } {
                dict incr loads [$old getName] -1
              }
            }
            $clk connect $best
            dict incr loads [$best getName]
            incr moved
          }
        } else {
          # Early: one buffer more before the gate
          insert_buffer -buffer_cell $cell -load_pins [list [sta_pin $clk]] \
            -location [list [um $x] [um [expr { $y + round(4.0 * $dbu) }]]] \
            -buffer_name clock_gate_delay -net_name clock_gate_delay
          incr padded
        }
      }
      estimate_parasitics -placement
      puts [format "tree: gates round %d, worst branch %.3f ns from its column before it, %d gates hung anew, %d beyond reach, %d delayed" \
        $round $worst $moved $unplaced $padded]
      if { $moved + $padded == 0 } {
        break
      }
    }
    set worst 0.0
    foreach branch $branches {
      lassign $branch inst pins
      set c [column [lindex [centre [$inst getBBox]] 0]]
      set gap [expr { [mean [lmap pin $pins { arrival $pin }]] - [dict get $columns $c] }]
      set worst [expr { max($worst, abs($gap)) }]
    }
    puts [format "tree: %d gated branches, worst %.3f ns from the mean of their column's free registers" \
      [llength $branches] $worst]
  }

  # Build the trees below the gates that match pattern, then set the tree
  # builder's arguments for the flow's call to the root clock gate's net
  # and the other clocks' ports, which leaves the gated trees standing
  proc build_gate_trees { pattern arguments } {
    set block [ord::get_db_block]
    set gated {}
    set roots {}
    foreach inst [$block getInsts] {
      if { ![string match sg13g2_slgcp_* [[$inst getMaster] getName]] } {
        continue
      }
      set net [[$inst findITerm GCLK] getNet]
      if { $net eq "NULL" } {
        continue
      }
      if { [string match $pattern [$inst getName]] } {
        lappend gated [$net getName]
      } else {
        lappend roots [$net getName]
      }
    }
    if { [llength $gated] == 0 } {
      puts "tree: no clock gate matches $pattern"
      return
    }
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if { $bterm eq "NULL" } {
          continue
        }
        # A port that feeds a root gate is served through that gate
        set net [$bterm getNet]
        set through_gate 0
        foreach iterm [$net getITerms] {
          if { [string match sg13g2_slgcp_* [[[$iterm getInst] getMaster] getName]] } {
            set through_gate 1
          }
        }
        if { !$through_gate } {
          lappend roots [$net getName]
        }
      }
    }
    clock_tree_synthesis {*}$arguments -clk_nets $gated
    puts "tree: [llength $gated] trees built below the clock gates; the flow's tree starts from [join $roots {, }]"
    set ::env(CTS_ARGS) [concat $arguments [list -clk_nets $roots]]
  }

  # Delay the free tree behind the root clock gate by buffers at the gate's
  # output, the gates' feed left out, until the mean latency of the clock's registers reaches the aim,
  # so that the chip sees the insertion delay that it was timed against.
  # The gates of the datapath then hang on nets higher in the tree.
  proc pad_root { clock aim cell } {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set root ""
    foreach inst [$block getInsts] {
      if { [string match sg13g2_slgcp_* [[$inst getMaster] getName]] && [odb::dbStringProperty_find $inst clock_net] eq "NULL" } {
        set net [[$inst findITerm GCLK] getNet]
        if { $net ne "NULL" && [llength [tree_nets $net]] > 1 } {
          set root $inst
        }
      }
    }
    if { $root eq "" } {
      utl::error FLW 955 "No root clock gate drives a tree of $clock."
    }
    set net [[$root findITerm GCLK] getNet]
    lassign [centre [$root getBBox]] x y
    # The root gate is kept as instantiated; its flag is lifted for the
    # buffers at its output
    set kept [$root isDoNotTouch]
    $root setDoNotTouch 0
    estimate_parasitics -placement
    set start [mean_latency $clock]
    set latency $start
    set count 0
    set step 0.0
    while { $count < 40 } {
      if { $count > 0 } {
        set step [expr { ($latency - $start) / $count }]
      }
      if { $aim - $latency <= $step / 2.0 || ($count == 0 && $latency >= $aim) } {
        break
      }
      incr count
      set loads {}
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] && [[$iterm getInst] getName] ne "clock_gate_feed" } {
          lappend loads [sta_pin $iterm]
        }
      }
      insert_buffer -buffer_cell $cell -load_pins $loads \
        -location [list [um [expr { $x + $count * round(4.0 * $dbu) }]] [um [expr { $y - round(4.0 * $dbu) }]]] \
        -buffer_name ${clock}_root_delay -net_name ${clock}_root_delay
      estimate_parasitics -placement
      set latency [mean_latency $clock]
    }
    $root setDoNotTouch $kept
    puts [format "tree: %s mean latency %.3f ns to %.3f ns by %d buffers behind the root gate, aim %.3f ns" \
      $clock $start $latency $count $aim]
  }

  # The root clock gate's output net, which drives the tree
  proc root_net {} {
    foreach inst [[ord::get_db_block] getInsts] {
      if { [string match sg13g2_slgcp_* [[$inst getMaster] getName]] && [$inst getName] eq "u_aon/u_clkgate/u_cell" } {
        return [[$inst findITerm GCLK] getNet]
      }
    }
    utl::error FLW 956 "The root clock gate u_aon/u_clkgate/u_cell drives no net."
  }

  # A tree of its own for the clock gates of the datapath: a feed buffer
  # beside the root gate drives every gate's clock pin, and the tree
  # builder balances the gates through it, each with its own delay and
  # subtree. The feed buffer then leaves the clock until the free tree is
  # built, so that the free registers are balanced alone.
  proc feed_gates { pattern arguments } {
    set block [ord::get_db_block]
    set gates 0
    foreach inst [$block getInsts] {
      if { [string match $pattern [$inst getName]] && [string match sg13g2_slgcp_* [[$inst getMaster] getName]] } {
        incr gates
      }
    }
    if { $gates == 0 } {
      puts "tree: no clock gate matches $pattern"
      return
    }
    set net [root_net]
    set root [[$net getFirstOutput] getInst]
    lassign [centre [$root getBBox]] x y
    set dbu [$block getDbUnitsPerMicron]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clock_gate_feed]
    $buffer setLocation $x [expr { $y - round(8.0 * $dbu) }]
    $buffer setPlacementStatus PLACED
    set feed [odb::dbNet_create $block clock_gate_feed]
    $feed setSigType CLOCK
    [$buffer getFirstOutput] connect $feed
    [$buffer findITerm A] connect $net
    set count 0
    foreach inst [$block getInsts] {
      if { [string match $pattern [$inst getName]] && [string match sg13g2_slgcp_* [[$inst getMaster] getName]] } {
        set clk [$inst findITerm CLK]
        if { [$clk getNet] ne "NULL" } {
          $clk disconnect
        }
        $clk connect $feed
        incr count
      }
    }
    clock_tree_synthesis {*}$arguments -clk_nets [list clock_gate_feed]
    [$buffer findITerm A] disconnect
    puts "tree: $count clock gates on a tree of their own from clock_gate_feed, which leaves the clock until the free tree is built"
  }

  # The feed buffer of the gates back on the root gate's output, ahead of
  # the free tree
  proc connect_feed {} {
    set buffer [[ord::get_db_block] findInst clock_gate_feed]
    if { $buffer eq "NULL" } {
      puts "tree: no feed buffer of clock gates"
      return
    }
    [$buffer findITerm A] connect [root_net]
    puts "tree: clock_gate_feed on [[root_net] getName]"
  }
}
