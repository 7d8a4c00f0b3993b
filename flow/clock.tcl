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

  # Mean latency of the registers that no gate of the datapath clocks
  proc free_latency { clock gated } {
    set values {}
    foreach pin [register_pins $clock] {
      if { ![dict exists $gated [get_full_name $pin]] } {
        lappend values [arrival $pin]
      }
    }
    return [mean $values]
  }

  # Clock pins of the registers of a clock that capture from an input port
  # or launch to an output port, which set the chip's port timing
  proc port_register_pins { clock } {
    set clock_ports {}
    foreach source [get_property [get_clocks $clock] sources] {
      lappend clock_ports [get_full_name $source]
    }
    set inputs {}
    foreach port [all_inputs] {
      if { [lsearch -exact $clock_ports [get_full_name $port]] < 0 } {
        lappend inputs $port
      }
    }
    set names [dict create]
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
      if { [$path is_check] && [$path check_role] eq "setup" } {
        dict set names [get_full_name [get_cells -of_objects [$path pin]]] 1
      }
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled] {
      if { ![get_property $pin is_port] } {
        dict set names [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
    set pins {}
    foreach pin [register_pins $clock] {
      if { [dict exists $names [get_full_name [get_cells -of_objects $pin]]] } {
        lappend pins $pin
      }
    }
    return $pins
  }

  # Mean latency of a clock's registers, those behind the gates of the
  # datapath left out: a few late gated branches would otherwise set the
  # balance of the two clocks
  proc mean_latency { clock } {
    set gated [dict create]
    foreach branch [gate_branches u_eq/*u_cg_*] {
      foreach pin [lindex $branch 1] {
        dict set gated [get_full_name $pin] 1
      }
    }
    return [free_latency $clock $gated]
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

  # Put a macro's clock buffer beside the pin of the tap net nearest to the
  # macro, so that the tap net takes a short stub and the buffer drives the
  # wire to the macro. A buffer beside the macro on a net high in the tree
  # loaded that net with the whole wire, which delayed the free registers
  # by 0.3 ns in one layout.
  proc tap_beside { buffer net x y } {
    set best ""
    foreach iterm [$net getITerms] {
      lassign [centre [[$iterm getInst] getBBox]] tx ty
      set d [expr { abs($tx - $x) + abs($ty - $y) }]
      if { $best eq "" || $d < [lindex $best 0] } {
        set best [list $d $tx $ty]
      }
    }
    lassign $best d tx ty
    set keep_out [concat [reset_tree::macro_boxes] [reset_tree::always_on_boxes]]
    set master [$buffer getMaster]
    lassign [reset_tree::spot $tx [expr { $ty + [$master getHeight] }] [$master getWidth] [$master getHeight] $keep_out] lx ly
    $buffer setLocation [expr { round($lx) }] [expr { round($ly) }]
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
        tap_beside $buffer $net $x $y
        $input connect $net
        estimate_parasitics -placement
        set time [arrival [lindex $pins 0]]
        if { $time <= $aim + 0.06 } {
          break
        }
        $input disconnect
      }
      if { [$input getNet] eq "NULL" } {
        tap_beside $buffer [lindex $candidates end] $x $y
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
  proc balance { clock reference cell { offset 0.0 } } {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set source [lindex [get_property [get_clocks $clock] sources] 0]
    set bterm [$block findBTerm [get_full_name $source]]
    set net [$bterm getNet]
    lassign [centre [$bterm getBBox]] x y
    set core [$block getCoreArea]
    set x [expr { max($x, [$core xMin]) }]
    set y [expr { min(max($y, [$core yMin]), [$core yMax] - 1) }]

    set target [expr { [mean [lmap pin [port_register_pins $reference] { arrival $pin }]] + $offset }]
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

    # Size the buffer at the port for the latency nearest the target
    set first [lindex [port_chain $clock] 0]
    if { $first ne "" } {
      set best [list [expr { abs($latency - $target) }] [$first getMaster]]
      foreach size {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
        $first swapMaster [[ord::get_db] findMaster $size]
        estimate_parasitics -placement
        set trial [mean_latency $clock]
        if { abs($trial - $target) < [lindex $best 0] } {
          set best [list [expr { abs($trial - $target) }] [$first getMaster]]
        }
      }
      $first swapMaster [lindex $best 1]
      estimate_parasitics -placement
      set latency [mean_latency $clock]
    }
    puts [format "tree: %s mean latency %.3f ns to %.3f ns by %d buffers, %s %.3f ns and %+.3f ns" \
      $clock $start $latency $count $reference [expr { $target - $offset }] $offset]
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
  proc rebalance { clock reference cell { offset 0.0 } } {
    set block [ord::get_db_block]
    set gap [expr { [mean_latency $clock] - [mean_latency $reference] - $offset }]
    set chain [port_chain $clock]
    if { [llength $chain] == 0 } {
      return {}
    }
    set first [lindex $chain 0]
    # The step is the delay of a buffer of the given cell in the chain; the
    # one at the port may have been sized for the balance
    set sample $first
    foreach inst $chain {
      if { [[$inst getMaster] getName] eq $cell } {
        set sample $inst
        break
      }
    }
    set step [expr { [arrival [sta_pin [$sample getFirstOutput]]] - [arrival [sta_pin [$sample findITerm A]]] }]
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
  # registers alone.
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
      $clk disconnect
      incr count
    }
    puts "tree: $count clock gates taken off the clock net"
  }

  # Trees below the gates that match pattern: the registers in clusters of
  # up to eight behind a buffer each, and the buffers again in clusters
  # while the gate would drive more than eight. A gate with 16 to 64
  # registers then drives its leaf buffers itself, where the tree builder
  # built three levels below each gate (0.35 ns against about 0.15).
  proc gate_subtrees { pattern cell } {
    set block [ord::get_db_block]
    set keep_out [concat [reset_tree::macro_boxes] [reset_tree::always_on_boxes]]
    set first [llength $reset_tree::buffers]
    set gates 0
    set deepest 0
    foreach inst [$block getInsts] {
      if { ![string match $pattern [$inst getName]] || ![string match sg13g2_slgcp_* [[$inst getMaster] getName]] } {
        continue
      }
      set net [[$inst findITerm GCLK] getNet]
      if { $net eq "NULL" } {
        continue
      }
      set loads {}
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } {
          lappend loads $iterm
        }
      }
      set levels 0
      while { [llength $loads] > 8 } {
        set points [lmap iterm $loads { concat [reset_tree::location $iterm] [list $iterm] }]
        set next {}
        foreach cluster [reset_tree::clusters $points 8] {
          set x [expr { [tcl::mathop::+ {*}[lmap point $cluster { lindex $point 0 }]] / double([llength $cluster]) }]
          set y [expr { [tcl::mathop::+ {*}[lmap point $cluster { lindex $point 1 }]] / double([llength $cluster]) }]
          set buffer [reset_tree::add_buffer $cell clock_gate_tree $x $y $keep_out]
          set output [[$buffer findITerm X] getNet]
          $output setSigType CLOCK
          foreach point $cluster {
            domains::move_load [lindex $point 2] $output
          }
          [$buffer findITerm A] connect $net
          lappend next [$buffer findITerm A]
        }
        set loads $next
        incr levels
      }
      set deepest [expr { max($deepest, $levels) }]
      incr gates
    }
    foreach inst [lrange $reset_tree::buffers $first end] {
      reset_tree::join_band $inst
    }
    puts "tree: [expr { [llength $reset_tree::buffers] - $first }] buffers below $gates clock gates, up to $deepest levels"
    set reset_tree::buffers [lrange $reset_tree::buffers 0 [expr { $first - 1 }]]
  }

  # Trees below the gates of the always-on block, inside its region. The
  # tree builder keeps its buffers out of every region, so it left one
  # buffer for each of these gates.
  proc always_on_gate_trees { pattern cells } {
    set block [ord::get_db_block]
    set count 0
    foreach inst [$block getInsts] {
      if { ![string match $pattern [$inst getName]] || ![string match sg13g2_slgcp_* [[$inst getMaster] getName]] } {
        continue
      }
      set net [[$inst findITerm GCLK] getNet]
      set group [$inst getGroup]
      if { $net eq "NULL" || $group eq "NULL" } {
        continue
      }
      set loads {}
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } {
          lappend loads $iterm
        }
      }
      if { [llength $loads] <= 8 } {
        continue
      }
      set part [lindex [[$group getRegion] getBoundaries] 0]
      set fence [list [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
      set first [llength $reset_tree::buffers]
      lassign [reset_tree::branch $loads $cells clock_gate_tree {} $fence] top levels
      [$top findITerm A] connect $net
      foreach buffer [lrange $reset_tree::buffers $first end] {
        [[$buffer findITerm X] getNet] setSigType CLOCK
        $group addInst $buffer
      }
      set reset_tree::buffers [lrange $reset_tree::buffers 0 [expr { $first - 1 }]]
      incr count
    }
    puts "tree: trees below $count clock gates of the always-on block"
  }

  # Build the trees below the gates that match pattern, then set the tree
  # builder's arguments for the flow's call to the root clock gates' nets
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
      } elseif { ![string match *u_cg_* [$inst getName]] } {
        lappend roots [$net getName]
      }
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
          set inst [$iterm getInst]
          if { [string match sg13g2_slgcp_* [[$inst getMaster] getName]] && ![string match *u_cg_* [$inst getName]] } {
            set through_gate 1
          }
        }
        if { !$through_gate } {
          lappend roots [$net getName]
        }
      }
    }
    if { [llength $gated] > 0 } {
      clock_tree_synthesis {*}$arguments -clk_nets $gated
    }
    puts "tree: [llength $gated] trees built below the clock gates that match $pattern; the flow's tree starts from [join $roots {, }]"
    set ::env(CTS_ARGS) [concat $arguments [list -clk_nets $roots]]
  }

  # Delay the free tree behind the root clock gate by buffers at the gate's
  # output, the gates' feed left out, until the mean latency of the free
  # port registers reaches the aim, so that the chip sees the insertion
  # delay that it was timed against. The mean over every free register
  # came out 0.05 ns above to 0.02 ns below the port registers' after
  # extraction, from one layout to the next.
  proc pad_root { clock aim cell { gates "" } } {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set root [[[root_net] getFirstOutput] getInst]
    set gated [dict create]
    if { $gates ne "" } {
      foreach branch [gate_branches $gates] {
        foreach pin [lindex $branch 1] {
          dict set gated [get_full_name $pin] 1
        }
      }
    }
    set net [[$root findITerm GCLK] getNet]
    lassign [centre [$root getBBox]] x y
    # The root gate is kept as instantiated; its flag is lifted for the
    # buffers at its output
    set kept [$root isDoNotTouch]
    $root setDoNotTouch 0
    estimate_parasitics -placement
    set ports [lmap pin [port_register_pins $clock] { if { [dict exists $gated [get_full_name $pin]] } { continue } { set pin } }]
    set start [mean [lmap pin $ports { arrival $pin }]]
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
        if { [$iterm isInputSignal] && ![string match clock_gate_feed* [[$iterm getInst] getName]] } {
          lappend loads [sta_pin $iterm]
        }
      }
      insert_buffer -buffer_cell $cell -load_pins $loads \
        -location [list [um [expr { $x + $count * round(4.0 * $dbu) }]] [um [expr { $y - round(4.0 * $dbu) }]]] \
        -buffer_name ${clock}_root_delay -net_name ${clock}_root_delay
      estimate_parasitics -placement
      set latency [mean [lmap pin $ports { arrival $pin }]]
    }

    # Size the buffer next to the root gate for the latency nearest the aim,
    # since one buffer of the chain takes about 0.12 ns
    set first ""
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [string match *${clock}_root_delay* [[$iterm getInst] getName]] } {
        set first [$iterm getInst]
      }
    }
    if { $first ne "" } {
      set best [list [expr { abs($latency - $aim) }] [$first getMaster]]
      foreach size {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
        $first swapMaster [[ord::get_db] findMaster $size]
        estimate_parasitics -placement
        set trial [mean [lmap pin $ports { arrival $pin }]]
        if { abs($trial - $aim) < [lindex $best 0] } {
          set best [list [expr { abs($trial - $aim) }] [$first getMaster]]
        }
      }
      $first swapMaster [lindex $best 1]
      estimate_parasitics -placement
      set latency [mean [lmap pin $ports { arrival $pin }]]
    }
    $root setDoNotTouch $kept
    puts [format "tree: %s mean latency of %d port registers %.3f ns to %.3f ns by %d buffers behind the root gate, aim %.3f ns" \
      $clock [llength $ports] $start $latency $count $aim]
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

  # A tree of the gates' own from the root gate's output, ahead of the
  # delay of the free tree: a trunk along the core's centreline with a tap
  # in each channel between macro columns, and the gates of each column
  # in clusters of up to eight, each behind a buffer on the nearest tap
  # with room. The free tree is too deep to feed them: below 0.9 ns it
  # splits into inverted branches, and its upright nets arrive after
  # 1.7 ns. A clustered tree of three levels reached the far gates
  # 0.25 ns too late over the 4.4 mm of the core.
  proc feed_gates { pattern trunk_cell cluster_cell cluster_size spacing_um } {
    set block [ord::get_db_block]
    set fanout 8
    set pins {}
    foreach inst [$block getInsts] {
      if { [string match $pattern [$inst getName]] && [string match sg13g2_slgcp_* [[$inst getMaster] getName]] } {
        lappend pins [$inst findITerm CLK]
      }
    }
    if { [llength $pins] == 0 } {
      puts "tree: no clock gate matches $pattern"
      return
    }
    set core [$block getCoreArea]
    set keep_out [concat [reset_tree::macro_boxes] [reset_tree::always_on_boxes]]
    set centre [expr { ([$core yMin] + [$core yMax]) / 2 }]
    set tap_xs [reset_tree::taps $centre [expr { $spacing_um * [$block getDbUnitsPerMicron] }] $keep_out]
    set first [llength $reset_tree::buffers]

    # Clusters by column, each with its buffer at the centroid
    set points [dict create]
    foreach pin $pins {
      lassign [centre [[$pin getInst] getBBox]] x y
      dict lappend points [column $x] [list $x $y $pin]
    }
    set tops {}
    dict for { c members } $points {
      foreach cluster [reset_tree::clusters $members $cluster_size] {
        set x [expr { [tcl::mathop::+ {*}[lmap point $cluster { lindex $point 0 }]] / double([llength $cluster]) }]
        set y [expr { [tcl::mathop::+ {*}[lmap point $cluster { lindex $point 1 }]] / double([llength $cluster]) }]
        set buffer [reset_tree::add_buffer $cluster_cell clock_gate_feed $x $y $keep_out]
        set net [[$buffer findITerm X] getNet]
        foreach point $cluster {
          domains::move_load [lindex $point 2] $net
        }
        lappend tops $buffer
      }
    }

    # Root beside the root gate, trunk taps chained west and east
    set net [root_net]
    lassign [centre [[[$net getFirstOutput] getInst] getBBox]] root_x root_y
    set root [reset_tree::add_buffer $trunk_cell clock_gate_feed $root_x $root_y $keep_out]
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
        set tap [reset_tree::add_buffer $trunk_cell clock_gate_feed $x $centre $keep_out]
        reset_tree::anchor $tap
        [$tap findITerm A] connect [[$previous findITerm X] getNet]
        dict set room $tap [expr { $fanout - ($index < [llength $side]) }]
        lappend drivers $tap
        set previous $tap
      }
    }

    # Hang each cluster on the nearest driver with room
    set pairs {}
    foreach top $tops {
      lassign [reset_tree::location [$top findITerm A]] x y
      foreach tap $drivers {
        lassign [reset_tree::location [$tap findITerm X]] tap_x tap_y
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
      utl::error FLW 954 "The gates' trunk has no room for [expr { [llength $tops] - [dict size $hung] }] clusters."
    }
    foreach inst [lrange $reset_tree::buffers $first end] {
      [[$inst findITerm X] getNet] setSigType CLOCK
      reset_tree::join_band $inst
    }
    set reset_tree::buffers [lrange $reset_tree::buffers 0 [expr { $first - 1 }]]
    puts "tree: [llength $pins] clock gates in [llength $tops] clusters on a trunk of [llength $drivers] buffers"
  }

  # Hang each late gate of a clock that is delayed at its port on the
  # latest net of the port's buffer chain that brings its registers to the
  # mean of the clock's free registers or ahead of it
  proc raise_gates { pattern clock tolerance } {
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
    estimate_parasitics -placement
    set target [free_latency $clock $gated]
    set taps [lmap inst [port_chain $clock] { list [[$inst findITerm X] getNet] [arrival [sta_pin [$inst findITerm X]]] }]
    set raised 0
    foreach branch $branches {
      lassign $branch inst pins
      set clk [$inst findITerm CLK]
      set gap [expr { [mean [lmap pin $pins { arrival $pin }]] - $target }]
      if { $gap <= $tolerance } {
        continue
      }
      set aim [expr { [arrival [sta_pin $clk]] - $gap }]
      set best ""
      foreach tap $taps {
        if { [lindex $tap 1] <= $aim } {
          set best [lindex $tap 0]
        }
      }
      if { $best ne "" } {
        domains::move_load $clk $best
        incr raised
      }
    }
    puts [format "tree: %d of %d gates of %s hung on its port's buffer chain, aim %.3f ns" $raised [llength $branches] $clock $target]
  }

  # Delay each gated branch that is early against the free registers of
  # its column, less the bias, by buffers before its gate until it lies
  # within the tolerance. A late branch cannot be mended here and is
  # reported.
  proc balance_gates { pattern clock cell step tolerance bias rounds } {
    set block [ord::get_db_block]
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
    set keep_out [concat [reset_tree::macro_boxes] [reset_tree::always_on_boxes]]
    set master [[ord::get_db] findMaster $cell]
    set added 0
    for { set round 1 } { $round <= $rounds } { incr round } {
      estimate_parasitics -placement
      set columns [column_latencies $clock $gated]
      set early {}
      set late 0
      set worst 0.0
      foreach branch $branches {
        lassign $branch inst pins
        set c [column [lindex [centre [$inst getBBox]] 0]]
        set gap [expr { [mean [lmap pin $pins { arrival $pin }]] - [dict get $columns $c] + $bias }]
        set worst [expr { max($worst, abs($gap)) }]
        if { $gap < -$tolerance } {
          lappend early [list $inst $gap]
        } elseif { $gap > $tolerance } {
          incr late
        }
      }
      puts [format "tree: gates round %d, worst branch %.3f ns from its column, %d early, %d late" \
        $round $worst [llength $early] $late]
      if { [llength $early] == 0 } {
        break
      }
      foreach entry $early {
        lassign $entry inst gap
        set clk [$inst findITerm CLK]
        lassign [centre [$inst getBBox]] x y
        # A gate of the always-on block keeps its buffers in its region
        set group [$inst getGroup]
        set fence ""
        set avoid $keep_out
        if { $group ne "NULL" && [string match aon_* [$group getName]] } {
          set part [lindex [[$group getRegion] getBoundaries] 0]
          set fence [list [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
          set avoid {}
        }
        for { set i 0 } { $i < max(1, round(-$gap / $step)) } { incr i } {
          set name [domains::free_name clock_gate_delay]
          set buffer [odb::dbInst_create $block $master $name]
          lassign [reset_tree::spot [expr { $x + 2 * $i * [$master getWidth] }] [expr { $y + [$master getHeight] }] [$master getWidth] [$master getHeight] $avoid $fence] lx ly
          $buffer setLocation [expr { round($lx) }] [expr { round($ly) }]
          $buffer setPlacementStatus PLACED
          set net [odb::dbNet_create $block $name]
          $net setSigType CLOCK
          [$buffer findITerm A] connect [$clk getNet]
          [$buffer findITerm X] connect $net
          domains::move_load $clk $net
          if { $fence ne "" } {
            $group addInst $buffer
          } else {
            reset_tree::join_band $buffer
          }
          incr added
        }
      }
    }
    estimate_parasitics -placement
    set columns [column_latencies $clock $gated]
    set worst 0.0
    foreach branch $branches {
      lassign $branch inst pins
      set c [column [lindex [centre [$inst getBBox]] 0]]
      set gap [expr { [mean [lmap pin $pins { arrival $pin }]] - [dict get $columns $c] + $bias }]
      set worst [expr { max($worst, abs($gap)) }]
      if { $gap > $tolerance } {
        puts [format "tree: %s late by %.3f ns against column %d" [$inst getName] $gap $c]
      }
    }
    puts [format "tree: %d gated branches, worst %.3f ns from the mean of their column's free registers, %d delay buffers" \
      [llength $branches] $worst $added]
  }
}
