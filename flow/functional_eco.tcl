# Functional ECO on the routed layout of release 1.0

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_base.odb 5_route.sdc
source [file join [file dirname [info script]] domains.tcl]
source [file join [file dirname [info script]] clock.tcl]
source [file join [file dirname [info script]] scan.tcl]
set_propagated_clock [all_clocks]

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set prefix $::env(ECO_PREFIX)
set report [open $::env(REPORTS_DIR)/5_5_functional_eco.txt w]

proc note { text } {
  puts "functional eco: $text"
  puts $::report $text
}

# Cells of the start that no longer lie where they did
proc moved_cells {} {
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { ![dict exists $::start $name] } {
      continue
    }
    lassign [dict get $::start $name] master x y
    lassign [$inst getLocation] nx ny
    if { $nx != $x || $ny != $y } {
      lappend moved $name
    }
  }
  return $moved
}

proc um { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# Cells and places of the start, to count what the ECO changes
set start [dict create]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set start [$inst getName] [list [[$inst getMaster] getName] $x $y]
}

# Utilization of band B of each pair's column and of the hub, between the
# top of the macros and the always-on strip. Pairs 0 and 1 take columns 0
# and 1, the hub column 2, pairs 2 and 3 columns 3 and 4.
set core [$block getCoreArea]
set column_width [expr { ([$core xMax] - [$core xMin]) / 5.0 }]
set strip_bottom [[lindex [[$block findRegion aon_strip] getBoundaries] 0] yMin]

proc band_b { column } {
  global block core column_width strip_bottom
  set west [expr { round([$core xMin] + $column * $column_width) }]
  set east [expr { round([$core xMin] + ($column + 1) * $column_width) }]
  set bottom [$core yMin]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      if { [$box xMin] < $east && [$box xMax] > $west } {
        set bottom [expr { max($bottom, [$box yMax]) }]
      }
    }
  }
  return [list $west $bottom $east $strip_bottom]
}

proc utilization { box } {
  global block
  lassign $box west south east north
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [domains::physical $inst] } {
      continue
    }
    set b [$inst getBBox]
    set w [expr { min([$b xMax], $east) - max([$b xMin], $west) }]
    set h [expr { min([$b yMax], $north) - max([$b yMin], $south) }]
    if { $w > 0 && $h > 0 } {
      set area [expr { $area + double($w) * $h }]
    }
  }
  return [expr { 100.0 * $area / (double($east - $west) * ($north - $south)) }]
}

set bands [dict create pair0 [band_b 0] pair1 [band_b 1] hub [band_b 2] pair2 [band_b 3] pair3 [band_b 4]]
set band_before [dict create]
dict for { name box } $bands {
  dict set band_before $name [utilization $box]
}

# Route incrementally from here on
global_route -start_incremental

# Apply the edit list of the cone copy
set touched [dict create]
set added {}
set base_loads [dict create]
set held {}
set registers {}
set clock_pins {}
set ties 0

proc touch { net } {
  if { $net ne "NULL" && ![$net isSpecial] } {
    dict set ::touched [$net getName] 1
  }
}

proc target_net { kind name consumer } {
  global block db prefix
  switch $kind {
    base -
    new {
      set net [$block findNet $name]
      if { $net eq "NULL" } {
        utl::error FLW 980 "The edit list names the net $name, which the database lacks."
      }
      return $net
    }
    tie {
      # A tie cell of its own beside the consumer
      incr ::ties
      set stem [file dirname [$consumer getName]]/${prefix}tie$::ties
      set master [expr { $name ? "sg13g2_tiehi" : "sg13g2_tielo" }]
      set tie [odb::dbInst_create $block [$db findMaster $master] $stem]
      set net [odb::dbNet_create $block ${stem}_net]
      [$tie findITerm [expr { $name ? "L_HI" : "L_LO" }]] connect $net
      lappend ::added $tie
      return $net
    }
  }
  utl::error FLW 981 "Unknown net kind $kind in the edit list."
}

set file [open $::env(ECO_EDITS)]
set lines [split [read $file] "\n"]
close $file
foreach line $lines {
  if { $line eq "" || [string index $line 0] eq "#" } {
    continue
  }
  set fields [lassign $line kind]
  switch $kind {
    cell {
      lassign $fields name master
      set twin [scan::twin $master]
      set inst [odb::dbInst_create $block [$db findMaster [expr { $twin ne "" ? $twin : $master }]] $name]
      if { $inst eq "NULL" } {
        utl::error FLW 982 "Cannot create $name of $master."
      }
      odb::dbBoolProperty_create $inst synthesized 1
      lappend added $inst
      if { $twin ne "" } {
        lappend registers $inst
      }
    }
    net {
      odb::dbNet_create $block [lindex $fields 0]
    }
    connect {
      lassign $fields name pin net_kind net_name
      set inst [$block findInst $name]
      set net [target_net $net_kind $net_name $inst]
      if { $net_kind eq "base" } {
        dict lappend base_loads [$net getName] [$inst findITerm $pin]
      } else {
        [$inst findITerm $pin] connect $net
      }
    }
    reconnect {
      lassign $fields name pin net_kind net_name
      set inst [$block findInst $name]
      if { $inst eq "NULL" } {
        utl::error FLW 983 "The edit list changes $name, which the database lacks."
      }
      set iterm [$inst findITerm $pin]
      touch [$iterm getNet]
      domains::move_load $iterm [target_net $net_kind $net_name $inst]
      note "changed [$inst getName]/$pin"
    }
    clock {
      lassign $fields name pin root
      lappend clock_pins [list [$block findInst $name] $pin [$block findNet $root]]
    }
    default {
      utl::error FLW 984 "The edit list has a line of kind $kind."
    }
  }
}
note "[llength $added] cells added by the cone copy, [llength $registers] of them registers, $ties tie cells"

# New loads on a net of release 1.0 hang behind a buffer of their own, so
# that the cells of 1.0 gain one load per net and keep their timing
set load_buffers 0
dict for { name iterms } $base_loads {
  set net [$block findNet $name]
  incr load_buffers
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] [domains::free_name ${prefix}load_$load_buffers]]
  set copy [odb::dbNet_create $block [domains::free_name ${prefix}load_net_$load_buffers]]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $copy
  foreach iterm $iterms {
    $iterm connect $copy
  }
  touch $net
  lappend added $buffer
}
note "$load_buffers nets of release 1.0 drive new loads through a buffer"

# Remove the cells of the start that drive nothing any more. A register
# would also leave its scan chain, so one that is left without loads
# stops the script.
proc drives_nothing { inst } {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if { $net ne "NULL" && ([$net getBTermCount] > 0 || [$net getITermCount] > 1) } {
      return 0
    }
  }
  return [expr { $outputs > 0 }]
}

set removed {}
set changed 1
while { $changed } {
  set changed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [domains::physical $inst] || ![drives_nothing $inst] } {
      continue
    }
    if { [scan::is_scan_flop $inst] } {
      utl::error FLW 985 "Register [$inst getName] drives nothing after the edits."
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$iterm isSpecial] } {
        continue
      }
      touch $net
    }
    set name [$inst getName]
    set nets [lmap iterm [$inst getITerms] { $iterm getNet }]
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    foreach net $nets {
      if { $net ne "NULL" && ![$net isSpecial] && [$net getITermCount] == 0 && [$net getBTermCount] == 0 } {
        dict unset ::touched [$net getName]
        odb::dbNet_destroy $net
      }
    }
    if { [dict exists $start $name] } {
      lappend removed $name
    } else {
      set added [lsearch -all -inline -not -exact $added $inst]
    }
    set changed 1
  }
}
note "[llength $removed] cells of the start removed as dead: [lsort $removed]"

# Domains: the register file's cells join the always-on block, the others
# stay on VDD_EQ
set always_on 0
foreach inst $added {
  if { [string match u_aon/* [$inst getName]] } {
    [$block findGroup aon_block] addInst $inst
    incr always_on
  }
}
note "[expr { [llength $added] - $always_on }] new cells on VDD_EQ, $always_on in the always-on block"

# Place each new cell at the mean of the placed cells that it shares a net
# with, repeated so that cells between new cells follow them. Nets of more
# than 24 pins (resets, scan enable) are left out.
proc neighbours_mean { inst places } {
  set sx 0.0
  set sy 0.0
  set n 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$iterm isSpecial] || [$net getITermCount] > 24 } {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if { $other_inst eq $inst } {
        continue
      }
      set key [$other_inst getName]
      if { [dict exists $places $key] } {
        lassign [dict get $places $key] x y
        set sx [expr { $sx + $x }]
        set sy [expr { $sy + $y }]
        incr n
      }
    }
  }
  return [expr { $n > 0 ? [list [expr { $sx / $n }] [expr { $sy / $n }]] : "" }]
}

set places [dict create]
foreach inst [$block getInsts] {
  if { [$inst isPlaced] } {
    set box [$inst getBBox]
    dict set places [$inst getName] [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
  }
}
for { set pass 0 } { $pass < 12 } { incr pass } {
  set next $places
  foreach inst $added {
    set mean [neighbours_mean $inst $places]
    if { $mean ne "" } {
      dict set next [$inst getName] $mean
    }
  }
  set places $next
}

# A monitor's cells stay in band B of its pair's column
foreach inst $added {
  set name [$inst getName]
  if { ![dict exists $places $name] } {
    utl::error FLW 986 "$name has no placed neighbour."
  }
  lassign [dict get $places $name] x y
  if { [regexp {^u_eq/u_mon(\d)/} $name -> pair] } {
    lassign [dict get $bands pair$pair] west south east north
    set x [expr { min(max($x, $west), $east) }]
    set y [expr { min(max($y, $south), $north - 1) }]
  }
  if { [string match u_aon/* $name] } {
    set box [lindex [[$block findRegion aon_block] getBoundaries] 0]
    set x [expr { min(max($x, [$box xMin]), [$box xMax]) }]
    set y [expr { min(max($y, [$box yMin]), [$box yMax] - 1) }]
  }
  set master [$inst getMaster]
  $inst setLocation [expr { round($x - [$master getWidth] / 2.0) }] [expr { round($y - [$master getHeight] / 2.0) }]
  $inst setPlacementStatus PLACED
}

# Spread the new cells from those places by the global placer and
# legalize them, with the fillers out and every other cell locked. The
# placer keeps the always-on cells in their region.
set fillers {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
    lassign [$inst getLocation] x y
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
}
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_placement -incremental -skip_io -density $::env(ECO_PLACE_DENSITY)
note "after global placement, cells of the start moved: [moved_cells]"
detailed_placement
note "after legalization, cells of the start moved: [moved_cells]"
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Clock leaves: the new registers of each module get leaf buffers of
# their own, at most 8 loads each, of the size of the leaves nearby and
# driven from a net of their tree one level above those leaves that has
# room for a load
set leaves 0
set leaf_report {}
# Halve a set of cells across its longer side until each part has at most
# 8 cells and a box of at most span on each side
proc clusters { insts span } {
  set xs [lmap inst $insts { lindex [scan::centre $inst] 0 }]
  set ys [lmap inst $insts { lindex [scan::centre $inst] 1 }]
  set width  [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $insts] <= 8 && $width <= $span && $height <= $span } {
    return [list $insts]
  }
  set axis [expr { $width >= $height ? 0 : 1 }]
  set sorted [lsort -integer -index 1 [lmap inst $insts { list $inst [lindex [scan::centre $inst] $axis] }]]
  set sorted [lmap entry $sorted { lindex $entry 0 }]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [clusters [lrange $sorted 0 [expr { $half - 1 }]] $span] [clusters [lrange $sorted $half end] $span]]
}

# Registers go by column: a pair's combiner and monitor share leaves
set roots [dict create]
foreach entry $clock_pins {
  lassign $entry inst pin root
  set module [file dirname [$inst getName]]
  regsub {^u_eq/u_(comb|mon)(\d)$} $module {u_eq/pair\2} module
  dict lappend roots [$root getName]|$module $entry
}
dict for { key entries } $roots {
  lassign [split $key |] root_name module
  set root [$block findNet $root_name]
  set depth_of [dict create]
  foreach found [tree::tree_nets $root] {
    lassign $found net depth upright
    if { $upright } {
      dict set depth_of [$net getName] $depth
    }
  }

  # the depth of the leaves: that of the nearest register of the tree
  set flops [lmap entry $entries { lindex $entry 0 }]
  set sx 0
  set sy 0
  foreach inst $flops {
    lassign [scan::centre $inst] x y
    incr sx $x
    incr sy $y
  }
  set cx [expr { $sx / [llength $flops] }]
  set cy [expr { $sy / [llength $flops] }]
  set leaf_depth ""
  set best ""
  foreach inst [$block getInsts] {
    if { ![scan::is_scan_flop $inst] || [lsearch -exact $flops $inst] >= 0 } {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if { $net eq "NULL" || ![dict exists $depth_of [$net getName]] } {
      continue
    }
    lassign [scan::centre $inst] x y
    set d [expr { abs($x - $cx) + abs($y - $cy) }]
    if { $best eq "" || $d < $best } {
      set best $d
      set leaf_depth [dict get $depth_of [$net getName]]
      set reference [$inst getName]
      set leaf_cell [[[[$net getFirstOutput] getInst] getMaster] getName]
    }
  }
  if { $leaf_depth eq "" } {
    utl::error FLW 987 "No register of $root_name lies near the new registers of $module."
  }

  # groups of at most 8 registers within a small box each
  foreach group [clusters $flops [expr { round($::env(ECO_LEAF_SPAN) * $dbu) }]] {
    set gx 0
    set gy 0
    foreach inst $group {
      lassign [scan::centre $inst] x y
      incr gx $x
      incr gy $y
    }
    set gx [expr { $gx / [llength $group] }]
    set gy [expr { $gy / [llength $group] }]
    set branch ""
    set best ""
    dict for { name depth } $depth_of {
      if { $depth != $leaf_depth - 1 } {
        continue
      }
      set net [$block findNet $name]
      if { [$net getITermCount] - 1 >= 8 } {
        continue
      }
      set driver [[$net getFirstOutput] getInst]
      lassign [scan::centre $driver] x y
      set d [expr { abs($x - $gx) + abs($y - $gy) }]
      if { $best eq "" || $d < $best } {
        set best $d
        set branch $net
      }
    }
    if { $branch eq "" } {
      utl::error FLW 988 "No net of $root_name at depth [expr { $leaf_depth - 1 }] has room for a leaf."
    }
    incr leaves
    set name [domains::free_name clkbuf_${prefix}leaf_$leaves]
    set buffer [odb::dbInst_create $block [$db findMaster $leaf_cell] $name]
    set net [odb::dbNet_create $block [domains::free_name clknet_${prefix}leaf_$leaves]]
    [$buffer findITerm A] connect $branch
    [$buffer findITerm X] connect $net
    foreach inst $group {
      [$inst findITerm CLK] connect $net
    }
    set master [$buffer getMaster]
    $buffer setLocation [expr { round($gx - [$master getWidth] / 2.0) }] [expr { round($gy - [$master getHeight] / 2.0) }]
    $buffer setPlacementStatus PLACED
    if { [string match u_aon/* $module] } {
      [$block findGroup aon_block] addInst $buffer
    }
    lappend added $buffer
    touch $branch
    set driver [[$branch getFirstOutput] getInst]
    lappend leaf_report [list $name $module [llength $group] [$driver getName] [um $best] $reference $leaf_cell]
  }
}
note "$leaves clock leaf buffers added"
foreach entry $leaf_report {
  lassign $entry name module loads driver distance reference master
  note [format "leaf %s (%s) for %s: %d registers, from %s at %.0f um, reference register %s" $name $master $module $loads $driver $distance $reference]
}

# Scan: trace the chains of the start, then splice the new registers into
# the chains of their domain so that every chain ends up as long as the
# others within one flop
proc chain_flops { c } {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$c\]"] getNet]
  set flops {}
  set seen [dict create]
  while { 1 } {
    set next ""
    set queue [list $net]
    while { [llength $queue] > 0 && $next eq "" } {
      set queue [lassign $queue current]
      foreach iterm [$current getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [[$iterm getMTerm] getName] eq "SCD" && ![dict exists $seen [$inst getName]] } {
          set next $inst
          break
        }
        set master [[$inst getMaster] getName]
        if { [regexp {^sg13g2_(buf_|inv_|dlygate)} $master] } {
          lappend queue [[$inst getFirstOutput] getNet]
        }
      }
    }
    if { $next eq "" } {
      break
    }
    dict set seen [$next getName] 1
    lappend flops $next
    set net [[$next findITerm Q] getNet]
  }
  return $flops
}

set chains [dict create]
for { set c 0 } { $c < 18 } { incr c } {
  dict set chains $c [chain_flops $c]
  if { [llength [dict get $chains $c]] == 0 } {
    utl::error FLW 990 "Chain $c has no register from scan_in\[$c\]."
  }
}
set lengths_before [lmap c [dict keys $chains] { llength [dict get $chains $c] }]

proc splice { chain_flops new_flops } {
  # splice before the chain flop nearest the new flops' centre
  set sx 0
  set sy 0
  foreach inst $new_flops {
    lassign [scan::centre $inst] x y
    incr sx $x
    incr sy $y
  }
  set cx [expr { $sx / [llength $new_flops] }]
  set cy [expr { $sy / [llength $new_flops] }]
  set best ""
  foreach inst [lrange $chain_flops 1 end] {
    lassign [scan::centre $inst] x y
    set d [expr { abs($x - $cx) + abs($y - $cy) }]
    if { $best eq "" || $d < $best } {
      set best $d
      set after $inst
    }
  }
  # order the new flops from the link onwards, nearest first
  set order {}
  set left $new_flops
  lassign [scan::centre $after] px py
  while { [llength $left] > 0 } {
    set best ""
    foreach inst $left {
      lassign [scan::centre $inst] x y
      set d [expr { abs($x - $px) + abs($y - $py) }]
      if { $best eq "" || $d < $best } {
        set best $d
        set pick $inst
      }
    }
    lappend order $pick
    set left [lsearch -all -inline -not -exact $left $pick]
    lassign [scan::centre $pick] px py
  }
  set scd [$after findITerm SCD]
  set previous [$scd getNet]
  touch $previous
  foreach inst $order {
    domains::move_load [$inst findITerm SCD] $previous
    set previous [[$inst findITerm Q] getNet]
    touch $previous
  }
  domains::move_load $scd $previous
}

proc scan_enable_near { inst } {
  # the scan enable net of the nearest register of the start in the same
  # domain with room
  global block start
  lassign [scan::centre $inst] cx cy
  set domain [lindex [split [$inst getName] /] 0]
  set best ""
  foreach other [$block getInsts] {
    set name [$other getName]
    if { ![scan::is_scan_flop $other] || ![dict exists $start $name] || [lindex [split $name /] 0] ne $domain } {
      continue
    }
    set net [[$other findITerm SCE] getNet]
    if { $net eq "NULL" || [$net getITermCount] - 1 >= 8 || [$net getBTermCount] > 0 } {
      continue
    }
    lassign [scan::centre $other] x y
    set d [expr { abs($x - $cx) + abs($y - $cy) }]
    if { $best eq "" || $d < $best } {
      set best $d
      set found $net
    }
  }
  return $found
}

foreach { domain first count pattern } { switched 0 16 u_eq/* always_on 16 2 u_aon/* } {
  set new_flops {}
  foreach inst $registers {
    if { [string match $pattern [$inst getName]] } {
      lappend new_flops $inst
    }
  }
  if { [llength $new_flops] == 0 } {
    continue
  }
  foreach inst $new_flops {
    [$inst findITerm SCE] connect [scan_enable_near $inst]
    touch [[$inst findITerm SCE] getNet]
  }
  # quota of each chain, by the chains' x, west to east
  set total [llength $new_flops]
  set ids {}
  foreach c [dict keys $chains] {
    if { $c >= $first && $c < $first + $count } {
      set total [expr { $total + [llength [dict get $chains $c]] }]
      set xs [lmap inst [dict get $chains $c] { lindex [scan::centre $inst] 0 }]
      lappend ids [list $c [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]]
    }
  }
  set sorted [lsort -integer -index 1 [lmap inst $new_flops { list $inst [lindex [scan::centre $inst] 0] }]]
  set sorted [lmap entry $sorted { lindex $entry 0 }]
  set taken 0
  set index 0
  foreach entry [lsort -real -index 1 $ids] {
    set c [lindex $entry 0]
    set target [expr { $total / $count + ($index < $total % $count ? 1 : 0) }]
    incr index
    set quota [expr { max(0, $target - [llength [dict get $chains $c]]) }]
    set part [lrange $sorted $taken [expr { $taken + $quota - 1 }]]
    incr taken [llength $part]
    if { [llength $part] > 0 } {
      splice [dict get $chains $c] $part
      note "scan: chain $c takes [llength $part] new registers"
    }
  }
  if { $taken != [llength $new_flops] } {
    utl::error FLW 989 "Only $taken of [llength $new_flops] new $domain registers found a chain."
  }
}
set lengths_after {}
for { set c 0 } { $c < 18 } { incr c } {
  lappend lengths_after [llength [chain_flops $c]]
}
note "scan: chain lengths before $lengths_before"
note "scan: chain lengths after  $lengths_after"

# Buffer the new long nets, from the hub to the columns and from the
# register file to the hub, before they are routed. The cells of the start
# keep their sizes, so the repair buffers their nets where new loads need it.
foreach inst [$block getInsts] {
  if { [dict exists $start [$inst getName]] && ![$inst isDoNotTouch] } {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
estimate_parasitics -placement
repair_design

# The repair may shift a buffer of the start towards its loads: put it back
set shifted [moved_cells]
foreach name $shifted {
  lassign [dict get $start $name] master x y
  [$block findInst $name] setLocation $x $y
}
note "the repair shifted [llength $shifted] cells of the start, which went back: $shifted"
foreach inst $held {
  $inst setDoNotTouch 0
}

# Put the repair buffers into their domains. The cells of the start keep
# theirs: the ECO must not need any of them in the other domain.
set groups [dict create]
foreach inst [$block getInsts] {
  if { [dict exists $start [$inst getName]] } {
    dict set groups [$inst getName] [$inst getGroup]
  }
}
domains::assign_added_cells
set regrouped {}
dict for { name group } $groups {
  set inst [$block findInst $name]
  if { [$inst getGroup] ne $group } {
    lappend regrouped $name
  }
}
if { [llength $regrouped] > 0 } {
  utl::error FLW 991 "The ECO would move cells of release 1.0 between domains: $regrouped"
}
foreach inst [$block getInsts] {
  if { ![dict exists $start [$inst getName]] && [lsearch -exact $added $inst] < 0 } {
    lappend added $inst
  }
}

# Supplies, legal places for the leaf buffers and repair buffers, fillers
# back where no new cell lies. A cell of the start that the repair resized
# may move.
domains::connect_supplies
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start $name] && [$inst getPlacementStatus] eq "PLACED"
       && [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
note "after the repair's legalization, cells of the start moved: [moved_cells]"

set occupied [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if { [dict exists $start $name] && [dict get $start $name] eq [list [[$inst getMaster] getName] $x $y] } {
    continue
  }
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set displaced 0
foreach filler $fillers {
  lassign $filler name master_name x y orient
  set master [$db findMaster $master_name]
  set free 1
  if { [dict exists $occupied $y] } {
    set east [expr { $x + [$master getWidth] }]
    foreach span [dict get $occupied $y] {
      lassign $span a b
      if { $a < $east && $b > $x } {
        set free 0
        break
      }
    }
  }
  if { !$free } {
    incr displaced
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
filler_placement -prefix ${prefix}FILLER_ $::env(FILL_CELLS)
domains::connect_supplies
check_placement -verbose
note "fillers: $restored back in place, $displaced displaced by new cells"

# Route every net that a new, removed or rewired cell touches
foreach inst $added {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
set rerouted 0
dict for { name value } $touched {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
note "[dict size $touched] nets touched, $rerouted of them had wires"
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/5_5_functional_eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
if { [repair_antennas] } {
  detailed_route -output_drc $drc_report -verbose 1
}
check_antennas

# Figures against the start
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $start $name] } {
    continue
  }
  lassign [dict get $start $name] master x y
  lassign [$inst getLocation] nx ny
  if { $nx != $x || $ny != $y } {
    incr moved
  }
  if { $master ne [[$inst getMaster] getName] } {
    incr resized
  }
}
note "cells added [llength $added], removed [llength $removed], moved $moved, resized $resized, nets rerouted $rerouted"
dict for { name box } $bands {
  note [format "utilization of band B, %s: %.1f%% before, %.1f%% after" $name [dict get $band_before $name] [utilization $box]]
}
close $report

# Hold every cell of release 1.0 as it is, so that the timing ECO that
# follows repairs with new cells alone and moves no cell of 1.0
foreach inst [$block getInsts] {
  if { [dict exists $start [$inst getName]] && ![domains::physical $inst] } {
    $inst setDoNotTouch 1
  }
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
