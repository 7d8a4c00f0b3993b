# Clock tree procedures

namespace eval tree {
  proc um { dbu } {
    return [expr { $dbu / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
  }

  proc centre { box } {
    return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }

  proc centroid { points } {
    set count [llength $points]
    return [list [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double($count) }] \
                 [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double($count) }]]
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
  # Mean latency of a clock's port registers
  proc port_latency { clock } {
    return [mean [lmap pin [port_register_pins $clock] { arrival $pin }]]
  }

  proc mean_latency { clock } {
    set gated [dict create]
    foreach branch [gate_branches u_eq/*u_cg_*] {
      foreach pin [lindex $branch 1] {
        dict set gated [get_full_name $pin] 1
      }
    }
    return [free_latency $clock $gated]
  }

  # The root clock gate's output net, which drives the datapath's clock
  proc root_net {} {
    foreach inst [[ord::get_db_block] getInsts] {
      if { [string match sg13g2_slgcp_* [[$inst getMaster] getName]] && [$inst getName] eq "u_aon/u_clkgate/u_cell" } {
        return [[$inst findITerm GCLK] getNet]
      }
    }
    utl::error FLW 956 "The root clock gate u_aon/u_clkgate/u_cell drives no net."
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

  # Column of a place: five columns of equal width across the core
  proc column { x } {
    set core [[ord::get_db_block] getCoreArea]
    set width [expr { ([$core xMax] - [$core xMin]) / 5.0 }]
    return [expr { min(4, max(0, int(($x - [$core xMin]) / $width))) }]
  }

  # Column of a gated branch: that of the mean place of its registers, as
  # the clock report takes it
  proc branch_column { pins } {
    set block [ord::get_db_block]
    set xs [lmap pin $pins { lindex [centre [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getBBox]] 0 }]
    return [column [mean $xs]]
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

  # The registers behind the gates that match pattern, as a set of pin names
  proc gated_pins { pattern } {
    set gated [dict create]
    foreach branch [gate_branches $pattern] {
      foreach pin [lindex $branch 1] {
        dict set gated [get_full_name $pin] 1
      }
    }
    return $gated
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

    set target [expr { [port_latency $reference] + $offset }]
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

  # Bring a clock's mean latency back to that of the reference clock's port
  # registers, with the offset, after routing, by one buffer more or less at
  # the port. Returns the nets whose pins changed.
  proc rebalance { clock reference cell { offset 0.0 } } {
    set block [ord::get_db_block]
    set gap [expr { [mean_latency $clock] - [port_latency $reference] - $offset }]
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

  # The gate that a clone was cloned from: its wrapper's name without the
  # numeric suffix
  proc original { inst } {
    set wrapper [file dirname [$inst getName]]
    regsub {_[0-9]+$} $wrapper {} wrapper
    return $wrapper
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
    set branch_columns [dict create]
    foreach branch $branches {
      foreach pin [lindex $branch 1] {
        dict set gated [get_full_name $pin] 1
      }
      dict set branch_columns [[lindex $branch 0] getName] [branch_column [lindex $branch 1]]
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
        set c [dict get $branch_columns [$inst getName]]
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
      set c [dict get $branch_columns [$inst getName]]
      set gap [expr { [mean [lmap pin $pins { arrival $pin }]] - [dict get $columns $c] + $bias }]
      set worst [expr { max($worst, abs($gap)) }]
      if { $gap > $tolerance } {
        puts [format "tree: %s late by %.3f ns against column %d" [$inst getName] $gap $c]
      }
    }
    puts [format "tree: %d gated branches, worst %.3f ns from the mean of their column's free registers, %d delay buffers" \
      [llength $branches] $worst $added]
  }

  # A buffer beside each gate that matches pattern, driving the gate's
  # registers, because the gate cell drives too weakly for the clock's slew
  # limit over a cluster of registers
  proc buffer_gates { pattern cell max_load_pf } {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set keep_out [concat [reset_tree::macro_boxes] [reset_tree::always_on_boxes]]
    estimate_parasitics -placement
    set corner [sta::cmd_corner]
    set count 0
    set direct 0
    foreach inst [$block getInsts] {
      if { ![string match $pattern [$inst getName]] || ![string match sg13g2_slgcp_* [[$inst getMaster] getName]] } {
        continue
      }
      set net [[$inst findITerm GCLK] getNet]
      if { $net eq "NULL" } {
        continue
      }
      set loads [lmap iterm [$net getITerms] { if { [$iterm isInputSignal] } { set iterm } else { continue } }]
      if { [llength $loads] == 0 } {
        continue
      }
      # A gate whose registers and wire load it lightly drives them itself
      set load [[get_nets -of_objects [sta_pin [$inst findITerm GCLK]]] capacitance $corner max]
      if { $load * 1e12 <= $max_load_pf } {
        incr direct
        continue
      }
      lassign [centre [$inst getBBox]] x y
      set name [domains::free_name [file dirname [$inst getName]]/clock_buffer]
      set buffer [odb::dbInst_create $block $master $name]
      lassign [reset_tree::spot $x [expr { $y + [$master getHeight] }] [$master getWidth] [$master getHeight] $keep_out] lx ly
      $buffer setLocation [expr { round($lx) }] [expr { round($ly) }]
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block $name]
      $output setSigType CLOCK
      [$buffer findITerm X] connect $output
      foreach iterm $loads {
        domains::move_load $iterm $output
      }
      [$buffer findITerm A] connect $net
      reset_tree::join_band $buffer
      incr count
    }
    puts "tree: $count clock gates matching $pattern drive their registers through a buffer, $direct with a load of at most $max_load_pf pF drive them directly"
  }

  # Split points {x y item} by bisection along the longer side, at the
  # widest gap where one is wider than a quarter of the reach and at the
  # median otherwise, until each part fits a square of the reach and holds
  # at most limit points
  proc compact_clusters { points reach limit } {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set dx [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
    set dy [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
    set count [llength $points]
    if { $dx <= $reach && $dy <= $reach && $count <= $limit } {
      return [list $points]
    }
    set axis [expr { $dx >= $dy ? 0 : 1 }]
    set sorted [lsort -real -index $axis $points]
    set cut [expr { $count / 2 }]
    set widest 0
    for { set i 1 } { $i < $count } { incr i } {
      set gap [expr { [lindex $sorted $i $axis] - [lindex $sorted [expr { $i - 1 }] $axis] }]
      if { $gap > $widest } {
        set widest $gap
        set at $i
      }
    }
    if { $widest > $reach / 4.0 } {
      set cut $at
    }
    return [concat [compact_clusters [lrange $sorted 0 [expr { $cut - 1 }]] $reach $limit] \
                   [compact_clusters [lrange $sorted $cut end] $reach $limit]]
  }

  # Clone each gate that matches pattern and whose registers spread wider
  # than the reach: one gate beside each compact cluster of its registers,
  # on the gate's clock, enable and test enable. The cluster nearest the
  # gate keeps it; the clones take its name with a numeric suffix.
  proc clone_gates { pattern reach_um limit { group_limit 0 } } {
    set block [ord::get_db_block]
    set reach [expr { $reach_um * [$block getDbUnitsPerMicron] }]
    set gates 0
    set moved 0
    set clones {}
    foreach inst [lsort [lmap inst [$block getInsts] { $inst getName }]] {
      set gate [$block findInst $inst]
      if { ![string match $pattern $inst] || ![string match sg13g2_slgcp_* [[$gate getMaster] getName]] } {
        continue
      }
      set net [[$gate findITerm GCLK] getNet]
      if { $net eq "NULL" } {
        continue
      }
      # The registers of each clock column are clustered apart, so that no
      # clone clocks registers in two columns, which the tree balances
      # against different latencies
      set by_column [dict create]
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } {
          set point [concat [reset_tree::location $iterm] [list $iterm]]
          dict lappend by_column [column [lindex $point 0]] $point
        }
      }
      set parts {}
      foreach c [lsort -integer [dict keys $by_column]] {
        set points [dict get $by_column $c]
        if { $group_limit > 0 } {
          foreach group [compact_clusters $points $reach $group_limit] {
            set parts [concat $parts [compact_clusters $group $reach $limit]]
          }
        } else {
          set parts [concat $parts [compact_clusters $points $reach $limit]]
        }
      }
      if { [llength $parts] == 0 } {
        continue
      }
      if { [llength $parts] < 2 } {
        # A gate of one compact cluster stays, unless it stands in another
        # column than its registers
        set part [lindex $parts 0]
        set x [expr { [tcl::mathop::+ {*}[lmap point $part { lindex $point 0 }]] / double([llength $part]) }]
        set y [expr { [tcl::mathop::+ {*}[lmap point $part { lindex $point 1 }]] / double([llength $part]) }]
        if { [column [lindex [centre [$gate getBBox]] 0]] != [column $x] } {
          place_in_column $gate $x $y
          if { [$gate getGroup] ne "NULL" } {
            [$gate getGroup] removeInst $gate
          }
          reset_tree::join_band $gate
          incr moved
        }
        continue
      }
      incr gates
      lassign [centre [$gate getBBox]] gate_x gate_y
      set centres {}
      foreach part $parts {
        set x [expr { [tcl::mathop::+ {*}[lmap point $part { lindex $point 0 }]] / double([llength $part]) }]
        set y [expr { [tcl::mathop::+ {*}[lmap point $part { lindex $point 1 }]] / double([llength $part]) }]
        lappend centres [list $x $y $part [expr { abs($x - $gate_x) + abs($y - $gate_y) }]]
      }
      set centres [lsort -real -index 3 $centres]
      set wrapper [file dirname $inst]
      set leaf [file tail $inst]
      set index 0
      foreach entry [lrange $centres 1 end] {
        lassign $entry x y part
        incr index
        set clone [odb::dbInst_create $block [$gate getMaster] ${wrapper}_$index/$leaf]
        foreach pin {CLK GATE SCE} {
          [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set output [odb::dbNet_create $block [domains::free_name ${wrapper}_$index/gclk]]
        $output setSigType CLOCK
        [$clone findITerm GCLK] connect $output
        foreach point $part {
          domains::move_load [lindex $point 2] $output
        }
        place_in_column $clone $x $y
        reset_tree::join_band $clone
        lappend clones [list [$clone getName] [llength $part]]
      }

      # The gate itself moves beside the cluster that it keeps, into the
      # band that holds that cluster
      lassign [lindex $centres 0] x y part
      place_in_column $gate $x $y
      if { [$gate getGroup] ne "NULL" } {
        [$gate getGroup] removeInst $gate
      }
      reset_tree::join_band $gate
    }
    puts "tree: $gates gates cloned into [llength $clones] clones, $moved gates moved into their registers' column"
    return $clones
  }

  # Place a gate centred on x y, at least 2 um inside the clock column of x,
  # so that legalization does not move it into the next column
  proc place_in_column { inst x y } {
    set core [[ord::get_db_block] getCoreArea]
    set width [expr { ([$core xMax] - [$core xMin]) / 5.0 }]
    set c [column $x]
    set margin [expr { 2 * [[ord::get_db_block] getDbUnitsPerMicron] }]
    set master [$inst getMaster]
    set low [expr { [$core xMin] + $c * $width + $margin + [$master getWidth] / 2.0 }]
    set high [expr { [$core xMin] + ($c + 1) * $width - $margin - [$master getWidth] / 2.0 }]
    set x [expr { min($high, max($low, $x)) }]
    $inst setLocation [expr { round($x - [$master getWidth] / 2) }] [expr { round($y - [$master getHeight] / 2) }]
    $inst setPlacementStatus PLACED
  }

  # The nets of the clock ports that feed no root gate, on which the tree
  # builder starts trees of its own
  proc port_roots {} {
    set block [ord::get_db_block]
    set roots {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if { $bterm eq "NULL" } {
          continue
        }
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
    return $roots
  }

  # The trunk of the datapath's clock, shared by the free registers and the
  # gates: a buffer beside the root gate drives an arm of arm_stages
  # buffers to the centroid of each column's free registers. The arm's last
  # stage drives a tap over the column's free registers, on which the tree
  # builder builds, and later the column's gates. Sets the tree builder's
  # arguments to the taps and the other clocks' ports.
  proc build_trunk { cell arm_stages arguments } {
    set block [ord::get_db_block]
    set keep_out [concat [reset_tree::macro_boxes] [reset_tree::always_on_boxes]]
    set first [llength $reset_tree::buffers]
    set net [root_net]
    set loads [dict create]
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lassign [reset_tree::location $iterm] x y
        dict lappend loads [column $x] [list $x $y $iterm]
      }
    }
    lassign [centre [[[$net getFirstOutput] getInst] getBBox]] root_x root_y
    set root [reset_tree::add_buffer $cell clock_trunk $root_x $root_y $keep_out]
    [$root findITerm A] connect $net
    set taps {}
    dict for { c members } $loads {
      lassign [centroid $members] top_x top_y
      set driver $root
      for { set stage 1 } { $stage <= $arm_stages } { incr stage } {
        set x [expr { $root_x + ($top_x - $root_x) * $stage / double($arm_stages) }]
        set y [expr { $root_y + ($top_y - $root_y) * $stage / double($arm_stages) }]
        set buffer [reset_tree::add_buffer $cell [expr { $stage == $arm_stages ? "clock_column" : "clock_trunk" }] \
          $x $y $keep_out]
        [$buffer findITerm A] connect [[$driver findITerm X] getNet]
        set driver $buffer
      }
      set tap [reset_tree::add_buffer $cell clock_trunk $top_x $top_y $keep_out]
      [$tap findITerm A] connect [[$driver findITerm X] getNet]
      foreach point $members {
        domains::move_load [lindex $point 2] [[$tap findITerm X] getNet]
      }
      lappend taps [[[$tap findITerm X] getNet] getName]
    }
    foreach inst [lrange $reset_tree::buffers $first end] {
      [[$inst findITerm X] getNet] setSigType CLOCK
      reset_tree::join_band $inst
    }
    set reset_tree::buffers [lrange $reset_tree::buffers 0 [expr { $first - 1 }]]
    set ::env(CTS_ARGS) [concat $arguments [list -clk_nets [concat $taps [port_roots]]]]
    puts "tree: a trunk to [dict size $loads] columns in arms of $arm_stages stages; the tree builder starts from [join [concat $taps [port_roots]] {, }]"
  }

  # The cell that drives a buffer's input, or NULL
  proc driver_of { inst } {
    set net [[$inst findITerm A] getNet]
    if { $net eq "NULL" || [$net getFirstOutput] eq "NULL" } {
      return NULL
    }
    return [[$net getFirstOutput] getInst]
  }

  # The last stage of each column's arm, by column
  proc column_arms {} {
    set arms [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      if { [string match clock_column* [$inst getName]] } {
        dict set arms [column [lindex [centre [$inst getBBox]] 0]] $inst
      }
    }
    return $arms
  }

  # The tap of each column's free registers, by column: the trunk buffer
  # that hangs, through any delay cells ahead of it, on the column's arm
  # or one stage higher up
  proc free_taps {} {
    set taps [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      if { ![string match clock_trunk* [$inst getName]] } {
        continue
      }
      set driver [driver_of $inst]
      while { $driver ne "NULL" && [string match clock_free_delay* [$driver getName]] } {
        set driver [driver_of $driver]
      }
      if { $driver eq "NULL" || ![string match clock_* [$driver getName]] } {
        continue
      }
      set arm $driver
      if { ![string match clock_column* [$arm getName]] } {
        foreach iterm [[[$arm findITerm X] getNet] getITerms] {
          if { [string match clock_column* [[$iterm getInst] getName]] } {
            set arm [$iterm getInst]
          }
        }
      }
      if { [string match clock_column* [$arm getName]] } {
        dict set taps [column [lindex [centre [$arm getBBox]] 0]] $inst
      }
    }
    return $taps
  }

  # Put one delay cell ahead of an input pin, and return it
  proc delay_ahead { iterm master stem } {
    set block [ord::get_db_block]
    lassign [centre [[$iterm getInst] getBBox]] x y
    set name [domains::free_name $stem]
    set cell [odb::dbInst_create $block $master $name]
    lassign [reset_tree::spot $x [expr { $y + [$master getHeight] }] [$master getWidth] [$master getHeight] \
      [concat [reset_tree::macro_boxes] [reset_tree::always_on_boxes]]] lx ly
    $cell setLocation [expr { round($lx) }] [expr { round($ly) }]
    $cell setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$cell findITerm A] connect [$iterm getNet]
    [$cell findITerm X] connect $net
    domains::move_load $iterm $net
    reset_tree::join_band $cell
    return $cell
  }

  # Delay each column's free registers by delay cells ahead of their tap
  # until their mean latency reaches the aim. A column whose free tree is
  # too deep for the aim takes its tap one stage higher up the arm.
  proc pad_columns { clock aim cell step } {
    set master [[ord::get_db] findMaster $cell]
    set gated [gated_pins u_eq/*u_cg_*]
    set taps [free_taps]
    set added 0
    for { set round 1 } { $round <= 12 } { incr round } {
      estimate_parasitics -placement
      set means [column_latencies $clock $gated]
      set changed 0
      dict for { c tap } $taps {
        set mean [dict get $means $c]
        set driver [driver_of $tap]
        if { $round == 1 && $mean - $aim > $step / 2.0 && [string match clock_column* [$driver getName]] } {
          domains::move_load [$tap findITerm A] [[$driver findITerm A] getNet]
          puts [format "tree: column %d free registers %.3f ns, tap raised by a stage" $c $mean]
          incr changed
        } elseif { $aim - $mean > $step / 2.0 } {
          delay_ahead [$tap findITerm A] $master clock_free_delay
          incr added
          incr changed
        }
      }
      if { $changed == 0 } {
        break
      }
    }
    estimate_parasitics -placement
    set means [column_latencies $clock $gated]
    puts "tree: $added delay cells ahead of the columns' free taps, free registers at\
      [join [lmap c [lsort -integer [dict keys $means]] { format %.3f [dict get $means $c] }] {, }] ns by column"
  }

  # Buffers at the centroids of clusters of up to eight points {x y iterm},
  # each driving its cluster; returns the buffers' inputs as points
  proc cluster_level { points cell keep_out { clusters "" } } {
    set next {}
    if { $clusters eq "" } {
      set clusters [reset_tree::clusters $points 8]
    }
    foreach cluster $clusters {
      lassign [centroid $cluster] x y
      set buffer [reset_tree::add_buffer $cell clock_gate_feed $x $y $keep_out]
      foreach point $cluster {
        domains::move_load [lindex $point 2] [[$buffer findITerm X] getNet]
      }
      lappend next [concat [reset_tree::location [$buffer findITerm A]] [list [$buffer findITerm A]]]
    }
    return $next
  }

  # Clusters of up to eight gates, each a whole cluster of clones of one
  # gate, or several such filled largest first into the nearest with room
  # within the reach
  proc sibling_clusters { points reach } {
    set by_gate [dict create]
    foreach point $points {
      dict lappend by_gate [original [[lindex $point 2] getInst]] $point
    }
    set units {}
    dict for { gate members } $by_gate {
      set units [concat $units [compact_clusters $members $reach 8]]
    }
    set bins {}
    foreach unit [lsort -command { apply { { a b } { expr { [llength $b] - [llength $a] } } } } $units] {
      lassign [centroid $unit] x y
      set best -1
      set nearest 1e18
      for { set i 0 } { $i < [llength $bins] } { incr i } {
        set members [lindex $bins $i]
        if { [llength $members] + [llength $unit] > 8 } {
          continue
        }
        lassign [centroid $members] bx by
        set distance [expr { abs($bx - $x) + abs($by - $y) }]
        if { $distance <= $reach && $distance < $nearest } {
          set best $i
          set nearest $distance
        }
      }
      if { $best < 0 } {
        lappend bins $unit
      } else {
        lset bins $best [concat [lindex $bins $best] $unit]
      }
    }
    return $bins
  }

  # Hang the gates that match pattern on their columns' arms: a buffer of
  # the first cell beside each cluster of up to eight gates, the clones of
  # one gate together, then levels of clusters of eight of the upper cell
  # until each column ends in at most eight buffers, as many levels in
  # every column
  proc feed_gates { pattern cell upper_cell reach_um } {
    set block [ord::get_db_block]
    set fanout 8
    set keep_out [concat [reset_tree::macro_boxes] [reset_tree::always_on_boxes]]
    set reach [expr { $reach_um * [$block getDbUnitsPerMicron] }]
    set first [llength $reset_tree::buffers]
    set arms [column_arms]
    set gates [dict create]
    foreach branch [gate_branches $pattern] {
      set inst [lindex $branch 0]
      lassign [centre [$inst getBBox]] x y
      dict lappend gates [column $x] [list $x $y [$inst findITerm CLK]]
    }
    if { [dict size $gates] == 0 } {
      puts "tree: no clock gate matches $pattern"
      return
    }
    set firsts [dict create]
    dict for { c members } $gates {
      dict set firsts $c [cluster_level $members $cell $keep_out [sibling_clusters $members $reach]]
    }
    set depth 1
    dict for { c members } $firsts {
      set count [llength $members]
      set levels 1
      while { $count > $fanout } {
        set count [expr { ($count + $fanout - 1) / $fanout }]
        incr levels
      }
      set depth [expr { max($depth, $levels) }]
    }
    dict for { c members } $firsts {
      for { set level 2 } { $level <= $depth } { incr level } {
        set members [cluster_level $members $upper_cell $keep_out]
      }
      if { ![dict exists $arms $c] } {
        utl::error FLW 959 "Column $c has gates but no arm of the trunk."
      }
      set arm [[[dict get $arms $c] findITerm X] getNet]
      if { [llength $members] + [llength [$arm getITerms]] - 1 > $fanout } {
        utl::error FLW 957 "The arm of column $c would drive more than $fanout loads."
      }
      foreach point $members {
        domains::move_load [lindex $point 2] $arm
      }
    }
    foreach inst [lrange $reset_tree::buffers $first end] {
      [[$inst findITerm X] getNet] setSigType CLOCK
      reset_tree::join_band $inst
    }
    puts "tree: [expr { [llength $reset_tree::buffers] - $first }] buffers hang the gates on the arms of [dict size $gates] columns in $depth levels"
    set reset_tree::buffers [lrange $reset_tree::buffers 0 [expr { $first - 1 }]]
  }

  # The gates below each buffer of the gates' feed, level by level from
  # the columns' arms down
  # The buffers of the feed at inst, or below the shared delay cells that
  # inst begins
  proc below_pads { inst } {
    if { ![string match clock_gate_pad* [$inst getName]] } {
      return [list $inst]
    }
    set found {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if { [$iterm isInputSignal] && [string match clock_gate_* [[$iterm getInst] getName]] } {
        lappend found {*}[below_pads [$iterm getInst]]
      }
    }
    return $found
  }

  proc feed_levels { pattern } {
    set current {}
    dict for { c arm } [column_arms] {
      foreach iterm [[[$arm findITerm X] getNet] getITerms] {
        if { [$iterm isInputSignal] && [string match clock_gate_* [[$iterm getInst] getName]] } {
          foreach buffer [below_pads [$iterm getInst]] {
            if { [string match clock_gate_feed* [$buffer getName]] } {
              lappend current $buffer
            }
          }
        }
      }
    }
    set levels {}
    while { [llength $current] > 0 } {
      set level {}
      set next {}
      foreach buffer $current {
        set gates {}
        set queue [list $buffer]
        while { [llength $queue] > 0 } {
          set queue [lassign $queue inst]
          foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if { ![$iterm isInputSignal] } {
              continue
            }
            set load [$iterm getInst]
            if { [string match sg13g2_slgcp_* [[$load getMaster] getName]] } {
              if { [string match $pattern [$load getName]] } {
                lappend gates $load
              }
            } elseif { [string match clock_gate_* [$load getName]] } {
              lappend queue $load
              if { $inst eq $buffer } {
                lappend next {*}[below_pads $load]
              }
            }
          }
        }
        lappend level [list $buffer $gates]
      }
      lappend levels $level
      set current $next
    }
    return $levels
  }

  # Hang the buffers of the gates' feed that have a gate late by more than
  # the tolerance, and such gates themselves, one level higher, on their
  # driver's input, latest first while that net has room. Returns the nets
  # whose pins changed, or with dry set, only counts the moves.
  proc raise_feed { pattern clock tolerance bias { dry 0 } { upsize sg13g2_buf_16 } } {
    set gaps [dict create]
    foreach entry [gate_gaps $pattern $clock $bias] {
      dict set gaps [[lindex $entry 0] getName] [lindex $entry 1]
    }
    set candidates {}
    foreach level [feed_levels $pattern] {
      foreach entry $level {
        lassign $entry buffer gates
        set values [lmap gate $gates { dict get $gaps [$gate getName] }]
        if { [llength $values] > 0 && [tcl::mathfunc::max {*}$values] > $tolerance } {
          lappend candidates [list $buffer [tcl::mathfunc::max {*}$values]]
        }
      }
    }
    # Late gates too, on a buffer of the feed rather than a delay cell
    dict for { name gap } $gaps {
      set gate [[ord::get_db_block] findInst $name]
      set driver [[[[$gate findITerm CLK] getNet] getFirstOutput] getInst]
      if { $gap > $tolerance && [string match clock_gate_feed* [$driver getName]] } {
        lappend candidates [list $gate $gap]
      }
    }
    set touched {}
    set raised 0
    set moved [dict create]
    set room [dict create]
    foreach entry [lsort -real -decreasing -index 1 $candidates] {
      set buffer [lindex $entry 0]
      set pin [expr { [string match sg13g2_slgcp_* [[$buffer getMaster] getName]] ? "CLK" : "A" }]
      set net [[$buffer findITerm $pin] getNet]
      if { [$net getFirstOutput] eq "NULL" } {
        continue
      }
      set driver [[$net getFirstOutput] getInst]
      if { ![string match clock_gate_* [$driver getName]] || [dict exists $moved $driver] } {
        # A buffer of the feed on an arm, which has no level above it, is
        # sized up instead, once
        if { [string match clock_gate_feed* [$buffer getName]] && [[$buffer getMaster] getName] ne $upsize } {
          dict set moved $buffer 1
          incr raised
          if { !$dry } {
            $buffer swapMaster [[ord::get_db] findMaster $upsize]
            lappend touched $net [[$buffer findITerm X] getNet]
          }
        }
        continue
      }
      # Past the shared delay cells of the feed, which drive weakly: a
      # branch raised above one sheds its delay
      set upper [[$driver findITerm A] getNet]
      while { [$upper getFirstOutput] ne "NULL" \
                && [string match clock_gate_pad* [[[$upper getFirstOutput] getInst] getName]] } {
        set upper [[[[$upper getFirstOutput] getInst] findITerm A] getNet]
      }
      if { ![dict exists $room [$upper getName]] } {
        dict set room [$upper getName] [expr { 9 - [llength [$upper getITerms]] }]
      }
      if { [dict get $room [$upper getName]] <= 0 } {
        # With no room above, a buffer of the feed is sized up instead, once
        if { [string match clock_gate_feed* [$buffer getName]] && [[$buffer getMaster] getName] ne $upsize } {
          dict set moved $buffer 1
          incr raised
          if { !$dry } {
            $buffer swapMaster [[ord::get_db] findMaster $upsize]
            lappend touched $net [[$buffer findITerm X] getNet]
          }
        }
        continue
      }
      dict incr room [$upper getName] -1
      dict set moved $buffer 1
      incr raised
      if { !$dry } {
        domains::move_load [$buffer findITerm $pin] $upper
        lappend touched $net $upper
      }
    }
    if { $dry } {
      return $raised
    }
    puts "tree: $raised buffers and gates of the gates' feed hung a level higher or sized up"
    return $touched
  }

  # Delay the gates' feed level by level from the arms down, each buffer
  # by whole delay cells while every gated branch below it would stay
  # within the tolerance of its column's free registers, so that the delay
  # is shared as high up as it can be
  proc pad_feed { pattern clock cell step bias tolerance } {
    set master [[ord::get_db] findMaster $cell]
    set added 0
    foreach level [feed_levels $pattern] {
      for { set round 1 } { $round <= 8 } { incr round } {
        estimate_parasitics -placement
        set gaps [dict create]
        foreach entry [gate_gaps $pattern $clock $bias] {
          dict set gaps [[lindex $entry 0] getName] [lindex $entry 1]
        }
        set padded 0
        foreach entry $level {
          lassign $entry buffer gates
          set values [lmap gate $gates { dict get $gaps [$gate getName] }]
          if { [llength $values] == 0 || [tcl::mathfunc::max {*}$values] + $step > $tolerance } {
            continue
          }
          delay_ahead [$buffer findITerm A] $master clock_gate_pad
          incr padded
        }
        incr added $padded
        if { $padded == 0 } {
          break
        }
      }
    }
    puts "tree: $added delay cells shared by the gates of the feed"
  }

  # Gated branches against the free registers of their columns, as
  # {gate gap} with the bias added
  proc gate_gaps { pattern clock bias } {
    set branches [gate_branches $pattern]
    set gated [dict create]
    foreach branch $branches {
      foreach pin [lindex $branch 1] {
        dict set gated [get_full_name $pin] 1
      }
    }
    set columns [column_latencies $clock $gated]
    set gaps {}
    foreach branch $branches {
      lassign $branch inst pins
      set c [branch_column $pins]
      lappend gaps [list $inst [expr { [mean [lmap pin $pins { arrival $pin }]] - [dict get $columns $c] + $bias }] $c]
    }
    return $gaps
  }

  # One round of balance of the gates on a routed layout: a delay cell
  # goes in ahead of each early gate, and the delay cell ahead of each late
  # gate comes out. Returns the nets whose pins changed.
  proc rebalance_gates { pattern clock cell pad_cell tolerance bias } {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set pad_master [[ord::get_db] findMaster $pad_cell]
    set touched {}
    set added 0
    set removed 0
    set late 0
    # Delay cells go in before any comes out, so that no new cell takes the
    # name of one taken out in the same round
    set gaps [lsort -real -index 1 [gate_gaps $pattern $clock $bias]]
    # A buffer of the feed that drives only early gates gets one delay cell
    # ahead of it in place of one ahead of each gate
    set early [dict create]
    foreach entry $gaps {
      lassign $entry inst gap
      if { $gap < -$tolerance } {
        dict set early [$inst getName] 1
      }
    }
    set shared [dict create]
    foreach entry $gaps {
      lassign $entry inst gap
      set driver [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
      if { ![dict exists $early [$inst getName]] || ![string match clock_gate_feed* [$driver getName]] \
             || [dict exists $shared [$driver getName]] } {
        continue
      }
      set loads [lmap iterm [[[$driver findITerm X] getNet] getITerms] {
        if { [$iterm isInputSignal] } { $iterm getInst } else { continue } }]
      if { [llength $loads] < 2 || [llength [lmap load $loads {
             if { [dict exists $early [$load getName]] } { continue } else { set load } }]] > 0 } {
        continue
      }
      set net [[$driver findITerm A] getNet]
      delay_ahead [$driver findITerm A] $pad_master clock_gate_pad
      lappend touched $net [[$driver findITerm A] getNet]
      dict set shared [$driver getName] 1
      foreach load $loads {
        dict unset early [$load getName]
      }
      incr added
    }
    foreach entry $gaps {
      lassign $entry inst gap
      set clk [$inst findITerm CLK]
      set net [$clk getNet]
      if { $gap < -$tolerance } {
        if { ![dict exists $early [$inst getName]] } {
          continue
        }
        delay_ahead $clk $master clock_gate_delay
        lappend touched $net [$clk getNet]
        incr added
      } elseif { $gap > $tolerance } {
        set driver [[$net getFirstOutput] getInst]
        if { [string match clock_gate_delay* [$driver getName]] && [llength [$net getITerms]] == 2 } {
          set input [[$driver findITerm A] getNet]
          domains::move_load $clk $input
          odb::dbInst_destroy $driver
          odb::dbNet_destroy $net
          lappend touched $input
          incr removed
        } else {
          incr late
        }
      }
    }
    puts "tree: gates rebalanced, $added delay cells put in, $removed taken out, $late late gates without one"
    return $touched
  }

  # Gates and buffers of the feed that a round of raise_feed or
  # rebalance_gates would change
  proc gates_to_mend { pattern clock tolerance bias } {
    set count [raise_feed $pattern $clock $tolerance $bias 1]
    set gaps [gate_gaps $pattern $clock $bias]
    foreach entry $gaps {
      lassign $entry inst gap
      if { $gap < -$tolerance } {
        incr count
      } elseif { $gap > $tolerance } {
        set net [[$inst findITerm CLK] getNet]
        set driver [[$net getFirstOutput] getInst]
        if { [string match clock_gate_delay* [$driver getName]] && [llength [$net getITerms]] == 2 } {
          incr count
        }
      }
    }
    return $count
  }

  # The first stage of a column's arm below the trunk's root buffer, past
  # any delay cells ahead of it: every register of the column, free or
  # gated, is clocked through it
  proc arm_head { arm } {
    set current $arm
    while { 1 } {
      set driver [driver_of $current]
      while { $driver ne "NULL" && [string match clock_arm_delay* [$driver getName]] } {
        set driver [driver_of $driver]
      }
      if { $driver eq "NULL" || ![string match clock_* [$driver getName]] } {
        return $current
      }
      set above [driver_of $driver]
      if { $above eq "NULL" || ![string match clock_* [$above getName]] } {
        return $current
      }
      set current $driver
    }
  }

  # Mean gap of each column's gated branches to its free registers
  proc column_gaps { pattern clock } {
    set sums [dict create]
    foreach entry [gate_gaps $pattern $clock 0.0] {
      lassign $entry inst gap c
      dict lappend sums $c $gap
    }
    set means [dict create]
    dict for { c values } $sums {
      dict set means $c [mean $values]
    }
    return $means
  }

  # What a round of balance would do to each column, as {column action}:
  # free, where the column's gated branches are late on average and its
  # free registers are not late of the aim; early, where its free
  # registers are early of the aim by more than half a step; late, where
  # they are late by as much and a delay cell stands ahead of its arm
  proc column_actions { clock aim step } {
    set means [column_latencies $clock [gated_pins u_eq/*u_cg_*]]
    set gaps [column_gaps u_eq/*u_cg_* $clock]
    set actions {}
    dict for { c arm } [column_arms] {
      set mean [dict get $means $c]
      set gap [expr { [dict exists $gaps $c] ? [dict get $gaps $c] : 0.0 }]
      set driver [driver_of [arm_head $arm]]
      if { $gap > $step / 3.0 && $mean - $aim < $step / 3.0 && [dict exists [free_taps] $c] } {
        lappend actions [list $c free $mean $gap]
      } elseif { $aim - $mean > $step / 2.0 } {
        lappend actions [list $c early $mean $gap]
      } elseif { $mean - $aim > $step / 2.0 && $driver ne "NULL" && [string match clock_arm_delay* [$driver getName]] } {
        lappend actions [list $c late $mean $gap]
      }
    }
    return $actions
  }

  # One round of balance of the columns on a routed layout. A column whose
  # gated branches are late on average gets a delay cell ahead of its free
  # tap, since a late branch cannot be mended by delay. Otherwise a column
  # whose free registers are early of the aim gets one ahead of the head of
  # its arm, which delays its gates as much, and one comes out of a column
  # that is late. Returns the nets whose pins changed.
  proc rebalance_columns { clock aim cell step } {
    set master [[ord::get_db] findMaster $cell]
    set arms [column_arms]
    set taps [free_taps]
    set touched {}
    foreach entry [column_actions $clock $aim $step] {
      lassign $entry c action mean gap
      if { $action eq "free" } {
        set tap [dict get $taps $c]
        set input [[$tap findITerm A] getNet]
        delay_ahead [$tap findITerm A] $master clock_free_delay
        lappend touched $input [[$tap findITerm A] getNet]
        puts [format "tree: column %d free registers %.3f ns, gated branches %+.3f ns, a delay cell put in ahead of its free tap" \
          $c $mean $gap]
        continue
      }
      set head [arm_head [dict get $arms $c]]
      set input [[$head findITerm A] getNet]
      if { $action eq "early" } {
        delay_ahead [$head findITerm A] $master clock_arm_delay
        lappend touched $input [[$head findITerm A] getNet]
        puts [format "tree: column %d free registers %.3f ns, a delay cell put in ahead of its arm" $c $mean]
      } else {
        set driver [driver_of $head]
        set upstream [[$driver findITerm A] getNet]
        domains::move_load [$head findITerm A] $upstream
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $input
        lappend touched $upstream
        puts [format "tree: column %d free registers %.3f ns, a delay cell taken out ahead of its arm" $c $mean]
      }
    }
    return $touched
  }

  # Columns that a round of rebalance_columns would change
  proc columns_to_mend { clock aim step } {
    return [llength [column_actions $clock $aim $step]]
  }

}
