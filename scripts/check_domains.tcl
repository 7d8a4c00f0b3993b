# Power domain check of the final layout

set misses 0
set shown [dict create]
proc miss { rule message } {
  global misses shown
  incr misses
  dict incr shown $rule
  if { [dict get $shown $rule] <= 10 } {
    puts "MISS: $message"
  }
}

# Read the layout and the cells' functions; a file that cannot be read is a miss
if { [catch {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  read_def $::env(CHECK_DEF)
} message] } {
  puts "MISS: cannot read the layout: $message"
  exit 1
}

if { [catch {
  set block [ord::get_db_block]
  if { $block eq "NULL" } {
    error "the layout holds no design"
  }
  puts "check: [$block getName], [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

  set supplies [dict create]
  foreach name {VDD VDD_EQ VSS} {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      error "there is no supply net $name"
    }
    dict set supplies $name $net
  }
  set boxes {}
  foreach name {aon_strip aon_block} {
    set region [$block findRegion $name]
    if { $region eq "NULL" || [llength [$region getBoundaries]] == 0 } {
      error "the always-on region has no part $name"
    }
    lappend boxes {*}[$region getBoundaries]
  }

  # A cell's domain is the region that it lies in
  proc domain { inst } {
    set box [$inst getBBox]
    foreach part $::boxes {
      if { [$box xMin] >= [$part xMin] && [$box xMax] <= [$part xMax]
           && [$box yMin] >= [$part yMin] && [$box yMax] <= [$part yMax] } {
        return VDD
      }
    }
    return VDD_EQ
  }

  # Cell functions by master, from the Liberty
  set kinds [dict create]
  proc kind { inst } {
    global kinds
    set master [[$inst getMaster] getName]
    if { ![dict exists $kinds $master] } {
      set cell [get_lib_cells -quiet */$master]
      if { [llength $cell] == 0 } {
        set value none
      } elseif { [get_property [lindex $cell 0] is_buffer] || [get_property [lindex $cell 0] is_inverter] } {
        set value buffer
      } else {
        set value logic
      }
      dict set kinds $master $value
    }
    return [dict get $kinds $master]
  }
  set clocks [dict create]
  proc is_clock_pin { iterm } {
    global clocks
    set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    if { ![dict exists $clocks $key] } {
      set pin [get_lib_pins -quiet */$key]
      dict set clocks $key [expr { [llength $pin] > 0 && [get_property [lindex $pin 0] is_clock] }]
    }
    return [dict get $clocks $key]
  }
  proc input_of { inst } {
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        return $iterm
      }
    }
    error "[$inst getName] has no input"
  }
  proc is_group_gate { inst } {
    return [expr { [string match *u_cg_* [$inst getName]] && [string match sg13g2_slgcp_* [[$inst getMaster] getName]] }]
  }
  # The output clamps are the AND gates of u_aon/u_clamp_*. The toggle's
  # clamp is a NAND gate whose other input comes from the wake sequencer's
  # release of the datapath reset, which the metal-only change of release
  # 1.4 built from a spare.
  proc is_clamp_input { iterm } {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [[$iterm getMTerm] getName] ne "A" } {
      return 0
    }
    if { [string match u_aon/u_clamp_* [$inst getName]] && $master eq "sg13g2_and2_1" } {
      return 1
    }
    if { ![string match sg13g2_nand2_* $master] } {
      return 0
    }
    set net [[$inst findITerm B] getNet]
    for { set depth 0 } { $net ne "NULL" && $depth < 64 } { incr depth } {
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" } {
        return 0
      }
      set source [$driver getInst]
      if { [string match {u_aon/u_seq/dp_rst_n$_DFF*} [$source getName]] } {
        return 1
      }
      if { [kind $source] ne "buffer" || [string match sg13g2_inv* [[$source getMaster] getName]] } {
        return 0
      }
      set net [[input_of $source] getNet]
    }
    return 0
  }

  set domain_of [dict create]
  foreach inst [$block getInsts] {
    dict set domain_of $inst [domain $inst]
  }

  # Every cell on the supply of its region, macros on VDD_EQ
  set start $misses
  set count [dict create VDD 0 VDD_EQ 0]
  foreach inst [$block getInsts] {
    set want [dict get $domain_of $inst]
    if { [[$inst getMaster] isBlock] && $want ne "VDD_EQ" } {
      miss supply "macro [$inst getName] lies in the always-on region"
    }
    set powered 0
    foreach iterm [$inst getITerms] {
      switch [[$iterm getMTerm] getSigType] {
        POWER   { set net $want }
        GROUND  { set net VSS }
        default { continue }
      }
      set powered 1
      if { [$iterm getNet] eq "NULL" } {
        miss supply "[$inst getName]/[[$iterm getMTerm] getName] is not connected, not on $net"
      } elseif { [[$iterm getNet] getName] ne $net } {
        miss supply "[$inst getName]/[[$iterm getMTerm] getName] is on [[$iterm getNet] getName], not on $net of its region"
      }
    }
    if { !$powered } {
      miss supply "[$inst getName] ([[$inst getMaster] getName]) has no supply pin"
    }
    dict incr count $want
  }
  set supply_misses [expr { $misses - $start }]
  puts "check: [dict get $count VDD] cells in the always-on region, [dict get $count VDD_EQ] in the switched domain, $supply_misses on another supply"

  # Every net that leaves the switched domain ends at clamp data inputs
  set start $misses
  set leaving 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || [dict get $domain_of [$driver getInst]] ne "VDD_EQ" } {
      continue
    }
    set crosses 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] || [dict get $domain_of [$iterm getInst]] ne "VDD" } {
        continue
      }
      set crosses 1
      if { ![is_clamp_input $iterm] } {
        miss crossing "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is always-on but [$net getName] comes from [[$driver getInst] getName] in the switched domain"
      }
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" } {
        miss crossing "output [$bterm getName] is driven by [[$driver getInst] getName] in the switched domain"
      }
    }
    incr leaving $crosses
  }
  puts "check: $leaving nets leave the switched domain, [expr { $misses - $start }] not through a clamp"

  # Every buffer in front of a clamp in the switched domain
  set start $misses
  set clamps 0
  foreach inst [$block getInsts] {
    set data [$inst findITerm A]
    if { $data eq "NULL" || ![is_clamp_input $data] } {
      continue
    }
    incr clamps
    if { [dict get $domain_of $inst] ne "VDD" } {
      miss clamp "clamp [$inst getName] lies outside the always-on region"
    }
    set net [$data getNet]
    for { set depth 0 } { $net ne "NULL" && $depth < 64 } { incr depth } {
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" } {
        break
      }
      set source [$driver getInst]
      if { [kind $source] ne "buffer" } {
        break
      }
      if { [dict get $domain_of $source] ne "VDD_EQ" } {
        miss clamp "[$source getName] in front of clamp [$inst getName] is always-on"
      }
      set net [[input_of $source] getNet]
    }
  }
  if { $clamps == 0 } {
    miss clamp "the layout holds no clamp"
  }
  puts "check: $clamps clamps, [expr { $misses - $start }] with an always-on buffer in front"

  # Every clock buffer in the domain of the registers, macros and clock
  # gates that it drives. The walk passes the clock gate of a register
  # group as if it were a buffer, so that the gate is held to the domain of
  # its registers too. The root clock gate of eq_clk stops the walk, because
  # it is always-on by design and drives the switched tree.
  set start $misses
  set sinks 0
  set buffer_domains [dict create]
  set gate_domains [dict create]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || ![is_clock_pin $iterm] } {
        continue
      }
      incr sinks
      set want [dict get $domain_of $inst]
      set net [$iterm getNet]
      for { set depth 0 } { $depth < 64 } { incr depth } {
        set driver [$net getFirstOutput]
        if { $driver eq "NULL" } {
          break
        }
        set source [$driver getInst]
        if { [is_group_gate $source] } {
          dict set gate_domains $source $want [$inst getName]
          set net [[$source findITerm CLK] getNet]
        } elseif { [kind $source] eq "buffer" } {
          dict set buffer_domains $source $want [$inst getName]
          set net [[input_of $source] getNet]
        } else {
          break
        }
        if { $net eq "NULL" } {
          break
        }
      }
    }
  }
  set clock_buffers [dict size $buffer_domains]
  dict for { source wanted } $buffer_domains {
    dict for { want sink } $wanted {
      if { [dict get $domain_of $source] ne $want } {
        miss clock "clock buffer [$source getName] ([dict get $domain_of $source]) drives $sink on $want"
      }
    }
  }
  dict for { source wanted } $gate_domains {
    dict for { want sink } $wanted {
      if { [dict get $domain_of $source] ne $want } {
        miss clock "clock gate [$source getName] ([dict get $domain_of $source]) drives $sink on $want"
      }
    }
  }
  if { $sinks == 0 } {
    miss clock "the layout holds no register clock pin"
  }
  puts "check: $clock_buffers clock buffers and [dict size $gate_domains] clock gates over $sinks clock pins, [expr { $misses - $start }] outside the domain of their registers"

  # Check clock gates and spare cells against the domain of their names
  # A gate of u_eq or u_aon lies in that block's domain. A spare group and
  # its tie cells lie in the region whose name the group carries, so that a
  # later metal fix finds a spare on the supply of the logic around it.
  set start $misses
  set gates 0
  set spares 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [is_group_gate $inst] } {
      incr gates
      if { [string match u_aon/* $name] } {
        set want VDD
      } elseif { [string match u_eq/* $name] } {
        set want VDD_EQ
      } else {
        miss gate "clock gate $name belongs to neither u_eq nor u_aon"
        continue
      }
      if { ![dict exists $gate_domains $inst] } {
        miss gate "clock gate $name clocks no register"
      }
    } elseif { [string match spare_* $name] } {
      incr spares
      set want [expr { [string match spare_aon_* $name] ? "VDD" : "VDD_EQ" }]
    } else {
      continue
    }
    if { [dict get $domain_of $inst] ne $want } {
      miss gate "[expr { [string match spare_* $name] ? "spare cell" : "clock gate" }] $name lies on [dict get $domain_of $inst], not on $want of its name"
    }
  }
  puts "check: $gates clock gates of register groups and $spares spare cells, [expr { $misses - $start }] outside the domain of their names"

  # Check the antenna diodes of the switched domain
  # A diode in a VDD_EQ row sits in that domain's well, so a net that can
  # be high while VDD_EQ is off (one driven from a port or from an
  # always-on cell) would forward-bias it and feed the switched rail.
  set start $misses
  set diodes 0
  set switched_diodes 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] ne "CORE_ANTENNACELL" } {
      continue
    }
    incr diodes
    if { [dict get $domain_of $inst] ne "VDD_EQ" } {
      continue
    }
    incr switched_diodes
    set nets {}
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL" } {
        lappend nets [$iterm getNet]
      }
    }
    if { [llength $nets] == 0 } {
      miss diode "antenna diode [$inst getName] protects no net"
    }
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if { [$bterm getIoType] in {INPUT INOUT} } {
          miss diode "antenna diode [$inst getName] in the switched domain sits on [$net getName], driven from port [$bterm getName]"
        }
      }
      set driver [$net getFirstOutput]
      if { $driver ne "NULL" && [dict get $domain_of [$driver getInst]] eq "VDD" } {
        miss diode "antenna diode [$inst getName] in the switched domain sits on [$net getName], driven from [[$driver getInst] getName] on VDD"
      }
    }
  }
  puts "check: $diodes antenna diodes, $switched_diodes in the switched domain, [expr { $misses - $start }] on a net that can be high with VDD_EQ off"
} message] } {
  miss stop "the check stopped: $message"
}

dict for { rule count } $shown {
  if { $count > 10 } {
    puts "      [expr { $count - 10 }] more of the kind $rule"
  }
}
if { $misses > 0 } {
  puts "check: $misses misses"
  exit 1
}
puts "check: every cell on its domain's supply, every crossing through a clamp, no switched diode on an always-high net"
exit 0
