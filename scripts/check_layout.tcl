# Floorplan and scan check

# The targets, from the specification's floorplan, interface and scan rules
set target_utilization 52.0
set utilization_tolerance 1.0
set target_aspect 4.0
set aspect_tolerance 0.005
set chains_switched 16
set chains_always_on 2
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_layer TopMetal1

set misses 0
proc miss { message } {
  global misses
  incr misses
  puts "MISS: $message"
}
proc pass { message } {
  puts "ok:   $message"
}

# A section passes only if it found no miss since it began
proc section_end { start message } {
  if { $::misses == $start } {
    pass $message
  } else {
    puts "      $message, [expr { $::misses - $start }] misses"
  }
}

# Read the layout and the settings; a file that cannot be read is a miss
if { [catch {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
  set settings [dict create]
  set file [open $::env(CHECK_SETTINGS)]
  foreach line [split [read $file] \n] {
    if { [regexp {^\s*(?:export\s+)?([A-Z_]+)\s*\??=\s*(.*?)\s*$} $line -> name value] } {
      dict set settings $name $value
    }
  }
  close $file
} message] } {
  puts "MISS: cannot read the layout or the settings: $message"
  exit 1
}

# A check that stops on an error is a miss too
if { [catch {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set core  [$block getCoreArea]
  puts "check: [$block getName], [llength [$block getInsts]] instances"

  proc um { value } {
    return [expr { $value / double($::dbu) }]
  }

  # Outline
  set aspect [expr { double([$die dx]) / [$die dy] }]
  if { abs($aspect - $target_aspect) > $aspect_tolerance * $target_aspect } {
    miss [format "outline %.2f x %.2f um is %.3f:1, not %.0f:1" [um [$die dx]] [um [$die dy]] $aspect $target_aspect]
  } else {
    pass [format "outline %.2f x %.2f um, %.3f:1" [um [$die dx]] [um [$die dy]] $aspect]
  }

  # Utilization: cells and macros over the core, fill and decap left out
  set area 0.0
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]] } {
      continue
    }
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
    if { [$master isBlock] } {
      lappend macros $inst
    }
  }
  set utilization [expr { 100.0 * $area / ([$core dx] * double([$core dy])) }]
  if { abs($utilization - $target_utilization) > $utilization_tolerance } {
    miss [format "utilization %.2f%%, not %.0f%% within %.0f point" $utilization $target_utilization $utilization_tolerance]
  } else {
    pass [format "utilization %.2f%%" $utilization]
  }

  # Macros: R0 or MX, pins facing their lanes, inside their column and row,
  # apart from each other, each with a keep-out
  set start $misses
  set column_width [expr { [$core dx] / 5.0 }]
  set row_y [dict create]
  if { [llength $macros] != 14 } {
    miss "[llength $macros] macros, not 14"
  }
  foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    set orient [$inst getOrient]
    if { ![regexp {u_ram_(?:c([0-3])([01])|d([0-3])|h([01]))} $name -> c_pair half d_pair history] } {
      miss "$name is a macro of no known row"
      continue
    }
    if { $c_pair ne "" } {
      set pair $c_pair
      set row [expr { $half == 0 ? 2 : 3 }]
    } elseif { $d_pair ne "" } {
      set pair $d_pair
      set row 1
    } else {
      set pair hub
      set row [expr { $history == 0 ? 2 : 3 }]
    }
    set column [expr { $pair eq "hub" ? 2 : ($pair < 2 ? $pair : $pair + 1) }]
    set wanted [expr { $row == 2 ? "R0" : "MX" }]
    set facing [expr { $row == 2 ? "south" : "north" }]
    if { $orient ni {R0 MX} } {
      miss "$name is placed $orient, neither R0 nor MX"
    } elseif { $orient ne $wanted } {
      miss "$name is placed $orient, its row wants $wanted"
    }
    # The macro's signal pins all lie on one edge, which must face the lanes
    set pin [$inst findITerm A_DOUT\[0\]]
    set pin_y [expr { ([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2 }]
    set edge [expr { $pin_y - [$box yMin] < [$box yMax] - $pin_y ? "south" : "north" }]
    if { $edge ne $facing } {
      miss "$name has its pins on its $edge edge, not $facing"
    }
    set west [expr { [$core xMin] + $column * $column_width }]
    if { [$box xMin] < $west - 1 || [$box xMax] > $west + $column_width + 1 } {
      miss "$name lies outside column $column"
    }
    dict lappend row_y $row [$box yMin]
    if { [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax] } {
      miss "$name lies outside the core"
    }
    if { [$inst getHalo] eq "NULL" } {
      miss "$name has no keep-out"
    }
  }
  dict for { row ys } $row_y {
    if { [llength [lsort -unique $ys]] != 1 } {
      miss "the macros of row $row do not stand in one row"
    }
  }
  if { [dict size $row_y] == 3 } {
    set y1 [lindex [dict get $row_y 1] 0]
    set y2 [lindex [dict get $row_y 2] 0]
    set y3 [lindex [dict get $row_y 3] 0]
    if { !($y1 < $y2 && $y2 < $y3) } {
      miss "the macro rows are not in the order 1, 2, 3 from the south"
    }
  }
  # Two macros at least the flow's MACRO_GAP_UM apart, which the kit's
  # rules need between the SRAMs' own shapes
  if { [dict exists $settings MACRO_GAP_UM] && [string is double -strict [dict get $settings MACRO_GAP_UM]] } {
    set macro_gap [expr { round([dict get $settings MACRO_GAP_UM] * $dbu) }]
  } else {
    miss "the settings give no MACRO_GAP_UM"
    set macro_gap 0
  }
  for { set i 0 } { $i < [llength $macros] } { incr i } {
    for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
      set a [[lindex $macros $i] getBBox]
      set b [[lindex $macros $j] getBBox]
      if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
        miss "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        continue
      }
      set dx [expr { max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax]) }]
      set dy [expr { max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax]) }]
      if { max($dx, $dy) < $macro_gap } {
        miss [format "%s and %s stand %.3f um apart, under the %.3f um of MACRO_GAP_UM" \
          [[lindex $macros $i] getName] [[lindex $macros $j] getName] [um [expr { max($dx, $dy) }]] [um $macro_gap]]
      }
    }
  }
  set channel_blockages 0
  foreach blockage [$block getBlockages] {
    if { [$blockage isSoft] } {
      incr channel_blockages
    }
  }
  if { $channel_blockages == 0 } {
    miss "no placement blockage keeps the channels between macros free"
  }
  section_end $start "[llength $macros] macros, $channel_blockages channel blockages"

  # Pins: each port on its edge, a pair's buses under or over its column
  set start $misses
  proc side { bterm } {
    set box [$bterm getBBox]
    set die [[ord::get_db_block] getDieArea]
    set distances [dict create \
      west  [expr { [$box xMin] - [$die xMin] }] east  [expr { [$die xMax] - [$box xMax] }] \
      south [expr { [$box yMin] - [$die yMin] }] north [expr { [$die yMax] - [$box yMax] }]]
    return [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  }
  set pin_rules {
    adc_*           south
    pcs_rx_*        north
    pcs_tx_*        north
    eq_clk          north
    eq_rst_n        north
    test_mode       north
    scan_*          north
    cfg_clk         west
    cfg_rst_n       west
    s_axi_*         west
    pwr_*           west
  }
  set pins_checked 0
  set taps [dict create VDD 0 VDD_EQ 0 VSS 0]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [$bterm getSigType] in {POWER GROUND} } {
      dict incr taps [[$bterm getNet] getName] [llength [$bterm getBPins]]
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          if { [[$box getTechLayer] getName] ne $supply_layer } {
            miss "supply pin of $name on [[$box getTechLayer] getName], not $supply_layer"
          }
        }
      }
      continue
    }
    if { [$bterm getFirstPinPlacementStatus] eq "NONE" } {
      miss "port $name is not placed"
      continue
    }
    set wanted ""
    foreach { pattern edge } $pin_rules {
      if { [string match $pattern $name] } {
        set wanted $edge
        break
      }
    }
    if { $wanted eq "" } {
      miss "port $name has no edge in the interface"
      continue
    }
    if { [side $bterm] ne $wanted } {
      miss "port $name is on the [side $bterm] edge, not $wanted"
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if { [[$box getTechLayer] getName] ni $signal_layers } {
          miss "port $name on [[$box getTechLayer] getName]"
        }
      }
    }
    set bit -1
    regexp {\[([0-9]+)\]$} $name -> bit
    set pair -1
    if { [string match adc_sample* $name] } {
      set pair [expr { $bit / 12 }]
    } elseif { [string match pcs_rx_sample* $name] } {
      set pair [expr { $bit / 10 }]
    } elseif { [string match pcs_rx_decision* $name] } {
      set pair [expr { $bit / 4 }]
    }
    if { $pair >= 0 } {
      set column [expr { $pair < 2 ? $pair : $pair + 1 }]
      set x [expr { ([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2 }]
      set west [expr { [$core xMin] + $column * $column_width }]
      if { $x < $west || $x > $west + $column_width } {
        miss "port $name lies outside the column of pair $pair"
      }
    }
    incr pins_checked
  }
  # Supply taps: five VDD_EQ and five VSS on the horizontal centreline, four
  # VDD over the always-on strip along the north edge
  set centre [expr { ([$die yMin] + [$die yMax]) / 2 }]
  foreach { net count where } {VDD_EQ 5 centre VSS 5 centre VDD 4 strip} {
    if { [dict exists $taps $net] && [dict get $taps $net] != $count } {
      miss "$net has [dict get $taps $net] taps, not $count"
    }
    set bterm [$block findBTerm $net]
    if { $bterm eq "NULL" } {
      miss "$net has no taps"
      continue
    }
    foreach pin [$bterm getBPins] {
      set y [expr { ([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2 }]
      if { $where eq "centre" && abs($y - $centre) > [[$pin getBBox] dy] } {
        miss "a tap of $net lies off the centreline"
      } elseif { $where eq "strip" && [$die yMax] - $y > 40.0 * $dbu } {
        miss "a tap of $net lies outside the always-on strip"
      }
    }
  }
  section_end $start "$pins_checked ports on their edges, supply taps [dict get $taps VDD_EQ] VDD_EQ, [dict get $taps VSS] VSS, [dict get $taps VDD] VDD"

  # Always-on region: exclusive, holding every cell of u_aon and, besides
  # them, only buffers, inverters and ties that the flow added. Synthesis
  # buffers are all removed at the floorplan, so every buffer is the flow's,
  # whatever module its name gives; where each goes, the rule on always-on
  # inputs below decides.
  set start $misses
  set boxes {}
  set members {}
  foreach part {aon_strip aon_block} {
    set region [$block findRegion $part]
    set group [$block findGroup $part]
    if { $region eq "NULL" || $group eq "NULL" } {
      miss "the always-on region has no part $part"
      continue
    }
    if { [$region getRegionType] ne "EXCLUSIVE" } {
      miss "the always-on part $part is [$region getRegionType], not exclusive"
    }
    lappend boxes {*}[$region getBoundaries]
    foreach inst [$group getInsts] {
      dict set members [$inst getName] 1
    }
  }
  if { [llength $boxes] == 0 } {
    miss "there is no always-on region"
  } else {
    set outside_cells 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      set box [$inst getBBox]
      set in_region 0
      foreach region_box $boxes {
        if { [$box xMin] >= [$region_box xMin] && [$box xMax] <= [$region_box xMax]
             && [$box yMin] >= [$region_box yMin] && [$box yMax] <= [$region_box yMax] } {
          set in_region 1
        }
      }
      set member [dict exists $members $name]
      set master [[$inst getMaster] getName]
      if { [string match u_aon/* $name] && !$member && ![string match sg13g2_buf_* $master] } {
        miss "$name of u_aon is not in the always-on group"
      } elseif { $member && ![string match u_aon/* $name] && ![string match spare_aon_block_* $name]
                 && ([string match u_eq/* $name] || ![regexp {^sg13g2_(buf|inv|tie)} $master]) } {
        miss "$name ($master) is in the always-on group but is neither a cell of u_aon, a spare cell of the always-on block nor a buffer the flow added"
      }
      if { $member && !$in_region } {
        miss "$name of the always-on group lies outside its region"
      } elseif { !$member && $in_region && ![string match sg13g2_fill* $master] } {
        incr outside_cells
        if { $outside_cells <= 5 } {
          miss "$name lies in the always-on region but is not in its group"
        }
      }
    }
    if { $outside_cells > 5 } {
      miss "[expr { $outside_cells - 5 }] more cells in the always-on region outside its group"
    }
    # No always-on input may hang on a switched driver, but a clamp's data pin
    set crossings 0
    foreach net [$block getNets] {
      set driver [$net getFirstOutput]
      if { [$net isSpecial] || $driver eq "NULL" || [dict exists $members [[$driver getInst] getName]] } {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { [$iterm isInputSignal] && [dict exists $members [$inst getName]]
             && !([string match u_aon/u_clamp_* [$inst getName]] && [[$iterm getMTerm] getName] eq "A") } {
          incr crossings
          if { $crossings <= 5 } {
            miss "[$inst getName]/[[$iterm getMTerm] getName] is always-on but driven by [[$driver getInst] getName] of VDD_EQ"
          }
        }
      }
    }
    if { $crossings > 5 } {
      miss "[expr { $crossings - 5 }] more always-on inputs driven from VDD_EQ"
    }
    section_end $start "always-on region, [dict size $members] cells in its group"
  }

  # Scan chains: trace each from scan_in[c] through the scan data pins to
  # scan_out[c], through the clamp of a switched chain
  proc scan_flop { inst } {
    return [expr { [string match sg13g2_sdf* [[$inst getMaster] getName]] }]
  }
  # The flops whose scan data a net reaches, through the buffers of repair
  proc next_flop { net } {
    set found {}
    set nets [list $net]
    while { [llength $nets] > 0 } {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { [[$iterm getMTerm] getName] eq "SCD" && [scan_flop $inst] } {
          lappend found $inst
        } elseif { [$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
          lappend nets [[$inst getFirstOutput] getNet]
        }
      }
    }
    return $found
  }
  # Follow a net forward through buffers and the scan output clamps to an
  # output port
  proc reaches_port { net port } {
    set nets [list $net]
    for { set step 0 } { $step < 64 && [llength $nets] > 0 } { incr step } {
      set nets [lassign $nets net]
      foreach bterm [$net getBTerms] {
        if { [$bterm getName] eq $port } {
          return 1
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A"
             && ([string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match u_aon/u_clamp_scan/* [$inst getName]]) } {
          lappend nets [[$inst getFirstOutput] getNet]
        }
      }
    }
    return 0
  }
  set start $misses
  # The source of a net, back through buffers: a port or a cell
  proc net_source { net } {
    for { set step 0 } { $step < 64 && $net ne "NULL" } { incr step } {
      if { [$net getBTermCount] > 0 } {
        return [[lindex [$net getBTerms] 0] getName]
      }
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" } {
        return ""
      }
      set inst [$driver getInst]
      if { ![string match sg13g2_buf* [[$inst getMaster] getName]] } {
        return [$inst getName]
      }
      set net [[$inst findITerm A] getNet]
    }
    return ""
  }

  # The clock root of a flop, through the clock gates of its own domain.
  # Such a gate must be a *u_cg_* gate with its test enable on scan_en,
  # because a gate that opens on its functional enable alone stops the
  # chain in shift. Returns the root, the reason where a gate breaks the
  # rule, and the gates passed.
  proc clock_root { flop domain } {
    set root [net_source [[$flop findITerm CLK] getNet]]
    set gates {}
    for { set step 0 } { $step < 8 } { incr step } {
      set gate [[ord::get_db_block] findInst $root]
      if { $gate eq "NULL" || ![string match *u_cg_* $root]
           || ![string match sg13g2_slgcp_* [[$gate getMaster] getName]] } {
        return [list $root "" $gates]
      }
      if { ![string match $domain/* $root] } {
        return [list $root "clocked through $root of another domain" $gates]
      }
      set enable [net_source [[$gate findITerm SCE] getNet]]
      if { $enable ne "scan_en" } {
        set enable [expr { $enable eq "" ? "no driver" : $enable }]
        return [list $root "clocked through $root, whose SCE comes from $enable, not scan_en" $gates]
      }
      lappend gates $root
      set root [net_source [[$gate findITerm CLK] getNet]]
    }
    return [list $root "clocked through more than 8 gates" $gates]
  }
  set flops 0
  foreach inst [$block getInsts] {
    incr flops [scan_flop $inst]
  }
  if { $flops == 0 } {
    miss "the layout holds no scan flop"
  }
  set stitched 0
  set gated [dict create]
  for { set c 0 } { $c < $chains_switched + $chains_always_on } { incr c } {
    set domain [expr { $c < $chains_switched ? "u_eq" : "u_aon" }]
    set clock  [expr { $c < $chains_switched ? "u_aon/u_clkgate/*" : "cfg_clk" }]
    set port [$block findBTerm "scan_in\[$c\]"]
    if { $port eq "NULL" } {
      miss "there is no port scan_in\[$c\]"
      continue
    }
    set net [$port getNet]
    set length 0
    set last ""
    set broken 0
    while { 1 } {
      set next [next_flop $net]
      if { [llength $next] == 0 } {
        break
      }
      if { [llength $next] > 1 } {
        miss "chain $c forks at [$net getName]"
        set broken 1
        break
      }
      set last [lindex $next 0]
      if { ![string match $domain/* [$last getName]] } {
        miss "chain $c of $domain passes [$last getName]"
        set broken 1
        break
      }
      if { [info exists seen([$last getName])] } {
        miss "chain $c meets [$last getName] twice"
        set broken 1
        break
      }
      set seen([$last getName]) $c
      lassign [clock_root $last $domain] root reason gates
      foreach gate $gates {
        dict set gated $gate $c
      }
      if { $reason ne "" } {
        miss "chain $c passes [$last getName], $reason"
        set broken 1
        break
      }
      if { ![string match $clock $root] } {
        miss "chain $c passes [$last getName], clocked from $root"
        set broken 1
        break
      }
      incr length
      set net [[$last findITerm Q] getNet]
      if { $net eq "NULL" } {
        miss "chain $c stops at [$last getName], whose output is open"
        set broken 1
        break
      }
    }
    if { $broken } {
      continue
    }
    if { $length == 0 } {
      miss "chain $c is not stitched"
      continue
    }
    if { ![reaches_port $net "scan_out\[$c\]"] } {
      miss "chain $c does not end on scan_out\[$c\]"
    }
    # A synchronizer's first stage has a constant data input
    set d [[$last findITerm D] getNet]
    if { $d ne "NULL" && [$d getFirstOutput] ne "NULL"
         && [string match sg13g2_tie* [[[[$d getFirstOutput] getInst] getMaster] getName]] } {
      miss "chain $c ends on [$last getName], a synchronizer's first stage"
    }
    incr stitched $length
  }
  if { $stitched != $flops } {
    miss "[expr { $flops - $stitched }] of $flops scan flops are on no chain"
  }
  section_end $start "[expr { $chains_switched + $chains_always_on }] chains through $stitched of $flops scan flops, [dict size $gated] clock gates in their clock paths"

  # Routing layers of the flow's settings
  foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if { ![dict exists $settings $name] } {
      miss "the settings give no $name"
    } elseif { [dict get $settings $name] ni $signal_layers } {
      miss "$name is [dict get $settings $name], outside [lindex $signal_layers 0] to [lindex $signal_layers end]"
    }
  }
  if { [dict exists $settings MAX_ROUTING_LAYER] && [dict get $settings MAX_ROUTING_LAYER] ne [lindex $signal_layers end] } {
    miss "signals are held below [dict get $settings MAX_ROUTING_LAYER], not to [lindex $signal_layers end]"
  }
} message] } {
  miss "the check stopped: $message"
}

if { $misses > 0 } {
  puts "check: $misses misses"
  exit 1
}
puts "check: all targets met"
exit 0
