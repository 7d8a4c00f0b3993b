# Clock latency and skew report

# Whether a driver that the annotation report names has any load
proc has_loads { block pin } {
  if { [regexp {^(.*[^\\])/([^/]+)$} $pin -> instance terminal] } {
    set inst [$block findInst $instance]
    if { $inst eq "NULL" } {
      error "the annotation report names $pin, which the layout lacks"
    }
    set net [[$inst findITerm $terminal] getNet]
  } else {
    set net [[$block findBTerm $pin] getNet]
  }
  if { $net eq "NULL" } {
    return 0
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return 1
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" } {
      return 1
    }
  }
  return 0
}

if { [catch {
  foreach lef $::env(CLOCK_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
  }
  read_def $::env(CLOCK_DEF)
  source $::env(CLOCK_RC)
  if { [info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne "" } {
    # Escape the dividers in the flat names of the DEF. The SPEF reader
    # otherwise takes u_eq/u_ram_c00/u_macro as a path through hierarchy
    # that a flat layout lacks, and leaves almost every net without wires.
    set block [ord::get_db_block]
    foreach object [concat [$block getInsts] [$block getNets]] {
      set name [$object getName]
      if { [string first / $name] >= 0 } {
        $object rename [string map {/ \\/} $name]
      }
    }
    read_spef $::env(CLOCK_SPEF)

    # Stop unless every driver that has loads got its wires
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set listing [split [sta::redirect_string_end] "\n"]
    set open 0
    set missing {}
    set section ""
    foreach line $listing {
      if { [regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section] } {
        continue
      }
      set pin [string trim $line]
      if { $pin eq "" || [string match "  *" $line] } {
        continue
      }
      if { $section eq "" } {
        error "unexpected line from the annotation report: $line"
      }
      if { $section eq "unannotated" && ![has_loads $block $pin] } {
        incr open
      } else {
        lappend missing "$pin ($section)"
      }
    }
    if { [llength $missing] > 0 } {
      error "[llength $missing] drivers with loads lack wires in $::env(CLOCK_SPEF), first [lindex $missing 0]"
    }
    set wires "extracted ($::env(CLOCK_SPEF)), every driver with loads annotated, $open without loads"
  } else {
    estimate_parasitics -placement
    set wires "estimated from placement"
  }
  set ::clock_tree_built 1
  read_sdc $::env(CLOCK_SDC)
  set_propagated_clock [all_clocks]
} message] } {
  puts "clock report: cannot read the layout: $message"
  exit 1
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# Macros by their masters in the database
proc is_macro { cell } {
  set master [[ord::get_db] findMaster [get_property $cell ref_name]]
  return [expr { $master ne "NULL" && [$master isBlock] }]
}

proc late { pin } {
  return [get_property $pin arrival_max_rise]
}

proc early { pin } {
  return [get_property $pin arrival_min_rise]
}

# Register clock pins, macros and clock gates left out
proc registers { clock } {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if { [is_macro $cell] } {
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

# Registers that capture a macro's read data or launch its write data
proc lanes { macro } {
  set name [get_full_name $macro]
  set cells {}
  foreach pin [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only -flat] {
    if { ![catch { get_cells -of_objects $pin } cell] } {
      lappend cells $cell
    }
  }
  foreach pin [get_fanin -to [get_pins $name/B_DIN*] -startpoints_only -flat] {
    if { ![catch { get_cells -of_objects $pin } cell] } {
      lappend cells $cell
    }
  }
  set pins {}
  foreach cell [lsort -unique $cells] {
    if { ![is_macro $cell] } {
      lappend pins {*}[get_pins -of_objects $cell -filter "is_clock==1"]
    }
  }
  return $pins
}

if { [catch {
  puts "clock report: $::env(CLOCK_CORNER) corner, wires $wires"
  puts [format "%-10s %8s %8s %8s %8s %8s %8s" clock registers mean min max skew "early min"]
  set means [dict create]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins [registers $clock]
    if { [llength $pins] == 0 } {
      error "$name reaches no register"
    }
    set times [lmap pin $pins { late $pin }]
    set mean [mean $times]
    dict set means $name $mean
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "%-10s %8d %8.3f %8.3f %8.3f %8.3f %8.3f" $name [llength $pins] $mean $low $high \
      [expr { $high - $low }] [tcl::mathfunc::min {*}[lmap pin $pins { early $pin }]]]
  }
  set names [dict keys $means]
  for { set i 1 } { $i < [llength $names] } { incr i } {
    puts [format "mean latency of %s less that of %s: %.3f ns" [lindex $names $i] [lindex $names 0] \
      [expr { [dict get $means [lindex $names $i]] - [dict get $means [lindex $names 0]] }]]
  }

  puts ""
  puts [format "%-28s %6s %10s %10s %10s" macro lanes "lane mean" "clock pin" ahead]
  set leads {}
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros [get_cells [$inst getName]]
    }
  }
  if { [llength $macros] == 0 } {
    error "the layout holds no macro"
  }
  foreach macro $macros {
    set clock_pin [get_pins [get_full_name $macro]/A_CLK]
    set pins [lanes $macro]
    if { [llength $pins] == 0 } {
      error "[get_full_name $macro] exchanges data with no register"
    }
    set lane_mean [mean [lmap pin $pins { late $pin }]]
    set at [late $clock_pin]
    lappend leads [expr { $lane_mean - $at }]
    puts [format "%-28s %6d %10.3f %10.3f %10.3f" [get_full_name $macro] [llength $pins] $lane_mean $at \
      [expr { $lane_mean - $at }]]
  }
  if { [llength $leads] > 0 } {
    puts [format "macros ahead of their lanes: mean %.3f ns, min %.3f ns, max %.3f ns" \
      [mean $leads] [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
  }

  # The scan enable's buffer tree
  set block [ord::get_db_block]
  set port [$block findBTerm scan_en]
  if { $port eq "NULL" } {
    error "there is no port scan_en"
  }
  set queue [list [list [$port getNet] 0]]
  set buffers 0
  set depth 0
  set fanout 0
  set loads 0
  while { [llength $queue] > 0 } {
    set queue [lassign $queue entry]
    lassign $entry net level
    set depth [expr { max($depth, $level) }]
    set sinks 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      incr sinks
      set cell [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]]
      if { [llength $cell] > 0 && ([get_property [lindex $cell 0] is_buffer] || [get_property [lindex $cell 0] is_inverter]) } {
        incr buffers
        lappend queue [list [[[$iterm getInst] getFirstOutput] getNet] [expr { $level + 1 }]]
      } else {
        incr loads
      }
    }
    set fanout [expr { max($fanout, $sinks) }]
  }
  puts ""
  puts "scan_en: $loads loads behind $buffers buffers and inverters, $depth levels, fanout at most $fanout"

  # Registers by instance, with clock, latency and position
  set core [$block getCoreArea]
  set core_west [$core xMin]
  set column_width [expr { ([$core xMax] - $core_west) / 5.0 }]
  set column_names {"pair 0" "pair 1" "hub" "pair 2" "pair 3"}
  set flops [dict create]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach pin [registers $clock] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set box [$inst getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
      dict set flops [$inst getName] [list $name [late $pin] $x [get_property $pin lib_pin_name]]
    }
  }

  # Port registers: capture from an input or launch to an output through
  # logic alone
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    if { [lsearch -exact $clock_ports [get_full_name $port]] < 0 } {
      lappend inputs $port
    }
  }
  set port_flops [dict create]
  set paths [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
  foreach path $paths {
    if { [$path is_check] && [$path check_role] eq "setup" } {
      set name [[sta::sta_to_db_inst [get_cells -of_objects [$path pin]]] getName]
      if { [dict exists $flops $name] } {
        dict set port_flops $name 1
      }
    }
  }
  set captured [dict size $port_flops]
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled] {
    if { [get_property $pin is_port] } {
      continue
    }
    set name [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
    if { [dict exists $flops $name] } {
      dict set port_flops $name 1
    }
  }
  set launched [expr { [dict size $port_flops] - $captured }]

  # Mean latency of the port registers of each clock
  puts ""
  puts "port registers at the $::env(CLOCK_CORNER) corner: $captured capture from [llength $inputs] inputs,\
    $launched more launch to [llength [all_outputs]] outputs"
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set times {}
    dict for {flop entry} $port_flops {
      lassign [dict get $flops $flop] flop_clock latency
      if { $flop_clock eq $name } {
        lappend times $latency
      }
    }
    if { [llength $times] == 0 } {
      error "no port register on $name"
    }
    puts [format "port latency: %s %d registers, mean %.3f ns, min %.3f ns, max %.3f ns" $name [llength $times] \
      [mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }

  # Clock gates of the design and their clones, by name and cell
  set limit [expr { [info exists ::env(CLOCK_GATED_LIMIT)] ? $::env(CLOCK_GATED_LIMIT) : 0.1 }]
  set strict [expr { [info exists ::env(CLOCK_GATED_STRICT)] && $::env(CLOCK_GATED_STRICT) eq "1" }]
  set gates {}
  foreach inst [$block getInsts] {
    if { ![string match *u_cg_* [$inst getName]] } {
      continue
    }
    set output [$inst getFirstOutput]
    if { $output eq "NULL" } {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$output getMTerm] getName]]
    if { [llength $pin] > 0 && [get_property [get_cells -of_objects $pin] is_clock_gate] } {
      lappend gates $inst
    }
  }
  puts ""
  if { [llength $gates] == 0 } {
    if { $strict } {
      error "no clock gate matches *u_cg_*"
    }
    puts "gated branches: no clock gate matches *u_cg_*"
  } else {
    # Trace each gate's clock through buffers and inverters to its flops
    set branches {}
    set gated [dict create]
    foreach gate $gates {
      set queue [list [[$gate getFirstOutput] getNet]]
      set times {}
      set clocks {}
      set x_sum 0.0
      while { [llength $queue] > 0 } {
        set queue [lassign $queue net]
        if { $net eq "NULL" } {
          continue
        }
        foreach iterm [$net getITerms] {
          if { ![$iterm isInputSignal] } {
            continue
          }
          set sink [$iterm getInst]
          set sink_cell [get_lib_cells -quiet */[[$sink getMaster] getName]]
          if { [llength $sink_cell] > 0 && ([get_property [lindex $sink_cell 0] is_buffer] \
                || [get_property [lindex $sink_cell 0] is_inverter]) } {
            lappend queue [[$sink getFirstOutput] getNet]
            continue
          }
          set name [$sink getName]
          if { [dict exists $flops $name] && [lindex [dict get $flops $name] 3] eq [[$iterm getMTerm] getName] } {
            lassign [dict get $flops $name] flop_clock latency x
            lappend times $latency
            lappend clocks $flop_clock
            set x_sum [expr { $x_sum + $x }]
            dict set gated $name 1
          }
        }
      }
      set gate_name [string map {\\/ /} [$gate getName]]
      if { [llength $times] == 0 } {
        error "clock gate $gate_name clocks no register"
      }
      set clocks [lsort -unique $clocks]
      if { [llength $clocks] != 1 } {
        error "clock gate $gate_name clocks registers of [join $clocks { and }]"
      }
      set x [expr { $x_sum / [llength $times] }]
      set column [expr { min(4, max(0, int(($x - $core_west) / $column_width))) }]
      lappend branches [list $gate_name [lindex $clocks 0] $column $times]
    }

    # Mean latency of each clock's free registers, and of all of them, by
    # column. A gated branch is held to the free registers only, because a
    # late arm of the trunk would also move a mean that holds its own flops.
    set free_times [dict create]
    set all_times [dict create]
    dict for {flop entry} $flops {
      lassign $entry name latency x
      set column [expr { min(4, max(0, int(($x - $core_west) / $column_width))) }]
      dict lappend all_times "$name $column" $latency
      if { ![dict exists $gated $flop] } {
        dict lappend free_times "$name $column" $latency
      }
    }

    # Each gated branch against its column's free registers
    puts [format "%-40s %-8s %-7s %9s %11s %11s %10s" gate clock column registers "branch mean" "free mean" difference]
    set worst 0.0
    set worst_gate ""
    set misses {}
    set offsets [dict create]
    foreach branch $branches {
      lassign $branch gate_name clock column times
      if { ![dict exists $free_times "$clock $column"] } {
        error "$gate_name clocks $clock registers in [lindex $column_names $column], where no $clock register is free"
      }
      set branch_mean [mean $times]
      set free_mean [mean [dict get $free_times "$clock $column"]]
      set difference [expr { $branch_mean - $free_mean }]
      dict lappend offsets "$clock $column" $difference
      puts [format "%-40s %-8s %-7s %9d %11.3f %11.3f %+10.3f" $gate_name $clock [lindex $column_names $column] \
        [llength $times] $branch_mean $free_mean $difference]
      if { abs($difference) > abs($worst) || $worst_gate eq "" } {
        set worst $difference
        set worst_gate $gate_name
      }
      if { abs($difference) > $limit } {
        lappend misses [format "MISS: gated branch %s is %+.3f ns from the mean of the free %s registers in %s, beyond %.3f ns" \
          $gate_name $difference $clock [lindex $column_names $column] $limit]
      }
    }

    # Each column's gated branches together, with the mean over all of its
    # registers beside the free one
    puts ""
    puts [format "%-8s %-7s %5s %9s %5s %9s %6s %11s %11s %12s" clock column free "free mean" gated "all mean" gates \
      "mean offset" "worst offset" "to all mean"]
    foreach key [lsort [dict keys $offsets]] {
      lassign $key clock column
      set values [dict get $offsets $key]
      set free_mean [mean [dict get $free_times $key]]
      set all_mean [mean [dict get $all_times $key]]
      set column_worst 0.0
      foreach value $values {
        if { abs($value) > abs($column_worst) } {
          set column_worst $value
        }
      }
      puts [format "%-8s %-7s %5d %9.3f %5d %9.3f %6d %+11.3f %+11.3f %+12.3f" $clock [lindex $column_names $column] \
        [llength [dict get $free_times $key]] $free_mean \
        [expr { [llength [dict get $all_times $key]] - [llength [dict get $free_times $key]] }] $all_mean \
        [llength $values] [mean $values] $column_worst [expr { [mean $values] + $free_mean - $all_mean }]]
    }
    puts [format "gated branches: %d gates against the mean of their column's free registers, worst difference %+.3f ns at %s, limit %.3f ns, %d beyond" \
      [llength $gates] $worst $worst_gate $limit [llength $misses]]
    foreach line $misses {
      puts $line
    }

    # A miss fails the report only when asked, so that trial layouts get it
    if { [llength $misses] > 0 && $strict } {
      puts "clock report: [llength $misses] gated branches beyond $limit ns"
      exit 1
    }
  }
} message] } {
  puts "clock report: stopped: $message"
  exit 1
}
exit 0
