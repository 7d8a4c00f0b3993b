# Supply domains

# The always-on domain is the two groups of the regions aon_strip and
# aon_block: u_aon and the buffers that the flow adds on its nets. Every
# other cell is on VDD_EQ.
namespace eval domains {
  proc always_on { inst } {
    set group [$inst getGroup]
    return [expr { $group ne "NULL" && [string match aon_* [$group getName]] }]
  }

  # The always-on group for a cell: for a placed cell the part of the
  # region nearest to it, so that a chain of buffers along the strip stays
  # there, otherwise that of most of its neighbours, the register block
  # where none has one
  proc always_on_group { inst } {
    set block [ord::get_db_block]
    if { [$inst isPlaced] } {
      set box [$inst getBBox]
      set best ""
      foreach name {aon_block aon_strip} {
        foreach part [[$block findRegion $name] getBoundaries] {
          set dx [expr { max(0, max([$part xMin] - [$box xMin], [$box xMax] - [$part xMax])) }]
          set dy [expr { max(0, max([$part yMin] - [$box yMin], [$box yMax] - [$part yMax])) }]
          if { $best eq "" || $dx + $dy < [lindex $best 0] } {
            set best [list [expr { $dx + $dy }] $name]
          }
        }
      }
      return [$block findGroup [lindex $best 1]]
    }
    set count [dict create aon_block 0 aon_strip 0]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$iterm isSpecial] } {
        continue
      }
      foreach other [$net getITerms] {
        if { [$other getInst] ne $inst && [always_on [$other getInst]] } {
          dict incr count [[[$other getInst] getGroup] getName]
        }
      }
    }
    set name [expr { [dict get $count aon_strip] > [dict get $count aon_block] ? "aon_strip" : "aon_block" }]
    return [$block findGroup $name]
  }

  # Move a load pin onto another net. Cells kept as instantiated (clamps,
  # the clock gate) refuse the move, so their flag is lifted for it.
  proc move_load { iterm net } {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $kept
  }

  # Mark the cells of the synthesized netlist, so that the cells that the
  # flow adds later can be told from them whatever their names. Tie cells
  # go by the pins that they tie, so they stay unmarked.
  proc mark_synthesized {} {
    foreach inst [[ord::get_db_block] getInsts] {
      if { ![string match sg13g2_tie* [[$inst getMaster] getName]] } {
        odb::dbBoolProperty_create $inst synthesized 1
      }
    }
  }

  proc added { inst } {
    return [expr { [odb::dbBoolProperty_find $inst synthesized] eq "NULL" }]
  }

  # Fillers, decaps and antenna diodes, whose domain is the place they lie in
  proc physical { inst } {
    return [expr { [[$inst getMaster] getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} }]
  }

  # The always-on group whose region holds the cell, or NULL
  proc region_group { inst } {
    set block [ord::get_db_block]
    set box [$inst getBBox]
    foreach name {aon_strip aon_block} {
      foreach part [[$block findRegion $name] getBoundaries] {
        if { [$box xMin] >= [$part xMin] && [$box xMax] <= [$part xMax]
             && [$box yMin] >= [$part yMin] && [$box yMax] <= [$part yMax] } {
          return [$block findGroup $name]
        }
      }
    }
    return "NULL"
  }

  # Put each cell that the flow added into the domain that its nets need.
  # A cell fed from VDD_EQ must be on VDD_EQ, or an always-on input would
  # hang on a switched driver when VDD_EQ is off; this keeps the buffers in
  # front of a clamp on VDD_EQ. Otherwise a cell that drives an always-on
  # input (other than a clamp's data pin) or an output port must be
  # always-on. Every other cell goes on VDD_EQ, beside its loads. The repairs
  # put new buffers into the group of their loads, so a cell in the
  # always-on group is judged too.
  proc assign_added_cells {} {
    set block [ord::get_db_block]
    set added {}
    set diodes 0
    foreach inst [$block getInsts] {
      if { ![added $inst] || [[$inst getMaster] isBlock] } {
        continue
      }
      if { [physical $inst] } {
        # A diode in the always-on region joins its group, so that
        # legalization keeps it beside the gate that it protects
        if { [[$inst getMaster] getType] eq "CORE_ANTENNACELL" && [$inst getGroup] eq "NULL" && [$inst isPlaced] } {
          set group [region_group $inst]
          if { $group ne "NULL" } {
            $group addInst $inst
            incr diodes
          }
        }
        continue
      }
      lappend added $inst
      set fed_switched([$inst getName]) 0
      set needs_always_on([$inst getName]) 0
    }

    # Forward from switched drivers
    set changed 1
    while { $changed } {
      set changed 0
      foreach inst $added {
        set name [$inst getName]
        if { $fed_switched($name) } {
          continue
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if { $net eq "NULL" || [$iterm isSpecial] || ![$iterm isInputSignal] || [$net getFirstOutput] eq "NULL" } {
            continue
          }
          set driver [[$net getFirstOutput] getInst]
          set driver_name [$driver getName]
          if { [info exists fed_switched($driver_name)] ? $fed_switched($driver_name) : ![always_on $driver] } {
            set fed_switched($name) 1
            set changed 1
          }
        }
      }
    }

    # Backward from always-on inputs and output ports
    set changed 1
    while { $changed } {
      set changed 0
      foreach inst $added {
        set name [$inst getName]
        if { $needs_always_on($name) } {
          continue
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if { $net eq "NULL" || [$iterm isSpecial] || ![$iterm isOutputSignal] } {
            continue
          }
          set needed [expr { [$net getBTermCount] > 0 }]
          foreach load [$net getITerms] {
            set load_inst [$load getInst]
            set load_name [$load_inst getName]
            if { ![$load isInputSignal] || $load_inst eq $inst } {
              continue
            }
            if { [info exists needs_always_on($load_name)] } {
              set needed [expr { $needed || ($needs_always_on($load_name) && !$fed_switched($load_name)) }]
            } elseif { [always_on $load_inst] && !([string match u_aon/u_clamp_* $load_name] && [[$load getMTerm] getName] eq "A") } {
              set needed 1
            }
          }
          if { $needed } {
            set needs_always_on($name) 1
            set changed 1
          }
        }
      }
    }

    set moved 0
    set conflicts 0
    foreach inst $added {
      set name [$inst getName]
      set aon [expr { $needs_always_on($name) && !$fed_switched($name) }]
      if { $needs_always_on($name) && $fed_switched($name) } {
        incr conflicts
        utl::warn FLW 941 "$name is fed from VDD_EQ but drives always-on inputs."
      }
      set in_group [always_on $inst]
      if { $aon && !$in_group } {
        set group [always_on_group $inst]
        if { [$inst getGroup] ne "NULL" } {
          [$inst getGroup] removeInst $inst
        }
        $group addInst $inst
        incr moved
      } elseif { !$aon && $in_group } {
        [$inst getGroup] removeInst $inst
        incr moved
      }
    }
    puts "domains: [llength $added] cells added by the flow, $moved moved between domains, $conflicts fed across, $diodes diodes joined the always-on group"
  }

  # Join the supply pins of every cell to its domain's nets. The grid's
  # rules cover the two modules by name; this also covers the cells that
  # the flow added, which no rule names, and the fillers by where they lie.
  proc connect_supplies {} {
    set block [ord::get_db_block]
    global_connect
    set vdd    [$block findNet VDD]
    set vdd_eq [$block findNet VDD_EQ]
    set vss    [$block findNet VSS]
    set count [dict create VDD 0 VDD_EQ 0]
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] isBlock] } {
        continue
      }
      set aon [always_on $inst]
      if { !$aon && [physical $inst] } {
        set aon [expr { [region_group $inst] ne "NULL" }]
      }
      set power [expr { $aon ? $vdd : $vdd_eq }]
      foreach iterm [$inst getITerms] {
        switch [[$iterm getMTerm] getSigType] {
          POWER  { set net $power }
          GROUND { set net $vss }
          default { continue }
        }
        if { [$iterm getNet] ne $net } {
          set kept [$inst isDoNotTouch]
          $inst setDoNotTouch 0
          $iterm connect $net
          $inst setDoNotTouch $kept
        }
      }
      dict incr count [$power getName]
    }
    puts "domains: [dict get $count VDD] cells on VDD, [dict get $count VDD_EQ] on VDD_EQ"
  }

  proc is_buffer { inst } {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
  }

  # A name that no instance or net has yet, from a stem
  proc free_name { stem } {
    set block [ord::get_db_block]
    set name $stem
    for { set i 1 } { [$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL" } { incr i } {
      set name ${stem}_$i
    }
    return $name
  }

  # Put a new port buffer beside its port, inside the core, once the ports
  # are placed; legalization finds it a site
  proc place_at_port { buffer bterm } {
    set block [ord::get_db_block]
    if { [$bterm getFirstPinPlacementStatus] eq "NONE" } {
      return
    }
    set core [$block getCoreArea]
    set pin [$bterm getBBox]
    set master [$buffer getMaster]
    set x [expr { min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth]) }]
    set y [expr { min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight]) }]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }

  # Buffer every data port in the domain of the cells that it serves: an
  # input that feeds both domains gets one buffer in each, so that no net
  # joins an always-on pin to a switched driver. Clock ports are left to
  # the clock tree, constant outputs and ports that drive nothing yet (the
  # scan inputs) are left as they are, and so are ports that already meet
  # only buffers, so that a second call buffers what the first left out.
  proc buffer_ports { master_name } {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set clock_ports {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
      }
    }
    set count 0
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if { [$bterm getSigType] in {POWER GROUND} || $net eq "NULL" || [$bterm getName] in $clock_ports } {
        continue
      }
      set stem [regsub -all {[][]} [$bterm getName] _]
      if { [$bterm getIoType] eq "INPUT" } {
        set loads [dict create]
        foreach iterm [$net getITerms] {
          if { [$iterm isInputSignal] && ![is_buffer [$iterm getInst]] } {
            dict lappend loads [expr { [always_on [$iterm getInst]] ? "aon" : "eq" }] $iterm
          }
        }
        dict for { domain iterms } $loads {
          set name [free_name port_${stem}_$domain]
          set buffer [odb::dbInst_create $block $master $name]
          set buffered [odb::dbNet_create $block $name]
          [$buffer findITerm A] connect $net
          [$buffer findITerm X] connect $buffered
          foreach iterm $iterms {
            move_load $iterm $buffered
          }
          place_at_port $buffer $bterm
          if { $domain eq "aon" } {
            [always_on_group $buffer] addInst $buffer
          }
          incr count
        }
      } else {
        set driver [$net getFirstOutput]
        if { $driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]
             || [is_buffer [$driver getInst]] } {
          continue
        }
        set name [free_name port_$stem]
        set buffer [odb::dbInst_create $block $master $name]
        set buffered [odb::dbNet_create $block $name]
        $bterm disconnect
        $bterm connect $buffered
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $buffered
        place_at_port $buffer $bterm
        if { [always_on [$driver getInst]] } {
          [always_on_group $buffer] addInst $buffer
        }
        incr count
      }
    }
    puts "domains: $count port buffers"
  }

  # Move a switched cell that lies in the always-on region to its nearest
  # edge, so that legalization need not look for a site far away
  proc step_out_of_always_on { inst } {
    set block [ord::get_db_block]
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    foreach name {aon_strip aon_block} {
      foreach part [[$block findRegion $name] getBoundaries] {
        if { $x + $width <= [$part xMin] || $x >= [$part xMax] || $y + $height <= [$part yMin] || $y >= [$part yMax] } {
          continue
        }
        set moves [list \
          [list [expr { $y + $height - [$part yMin] }] $x [expr { [$part yMin] - $height }]] \
          [list [expr { [$part yMax] - $y }] $x [$part yMax]] \
          [list [expr { $x + $width - [$part xMin] }] [expr { [$part xMin] - $width }] $y] \
          [list [expr { [$part xMax] - $x }] [$part xMax] $y]]
        set core [$block getCoreArea]
        set inside {}
        foreach move $moves {
          lassign $move distance to_x to_y
          if { $to_x >= [$core xMin] && $to_x + $width <= [$core xMax] && $to_y >= [$core yMin] && $to_y + $height <= [$core yMax] } {
            lappend inside $move
          }
        }
        lassign [lindex [lsort -integer -index 0 $inside] 0] distance x y
      }
    }
    $inst setLocation $x $y
  }

  # Put the switched port buffers back beside their pins after global
  # placement, which pulls each one towards its loads and leaves a long
  # wire from the pin that only an antenna diode in the switched rows
  # would cure. A buffer whose pin lies in a band joins that band, because
  # legalization moves every other cell out of the bands.
  proc return_port_buffers {} {
    set block [ord::get_db_block]
    set count 0
    set joined 0
    set always_on_count 0
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if { [$bterm getSigType] in {POWER GROUND} || $net eq "NULL" } {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { ![is_buffer $inst] } {
          continue
        }
        # An always-on buffer goes to its pin too where its region reaches
        # the pin, so that the port net stays short. Left among its loads,
        # 1.4 mm from the pin, it made the router put an antenna diode on
        # the port net in the switched rows.
        if { [always_on $inst] } {
          lassign [$inst getLocation] old_x old_y
          place_at_port $inst $bterm
          lassign [$inst getLocation] x y
          set inside 0
          if { [$inst getGroup] ne "NULL" && [[$inst getGroup] getRegion] ne "NULL" } {
            foreach part [[[$inst getGroup] getRegion] getBoundaries] {
              if { $x >= [$part xMin] && $x + [[$inst getMaster] getWidth] <= [$part xMax]
                   && $y >= [$part yMin] && $y + [[$inst getMaster] getHeight] <= [$part yMax] } {
                set inside 1
              }
            }
          }
          if { $inside } {
            incr always_on_count
          } else {
            $inst setLocation $old_x $old_y
          }
          continue
        }
        place_at_port $inst $bterm
        incr count
        if { [$inst getGroup] ne "NULL" } {
          [$inst getGroup] removeInst $inst
        }
        step_out_of_always_on $inst
        lassign [$inst getLocation] x y
        foreach group [$block getGroups] {
          set region [$group getRegion]
          if { [string match aon_* [$group getName]] || $region eq "NULL" } {
            continue
          }
          foreach part [$region getBoundaries] {
            if { $x >= [$part xMin] && $x < [$part xMax] && $y >= [$part yMin] && $y < [$part yMax] } {
              $group addInst $inst
              incr joined
              break
            }
          }
          if { [$inst getGroup] ne "NULL" } {
            break
          }
        }
      }
    }
    puts "domains: $count switched port buffers put back at their pins, $joined of them in a band, and $always_on_count always-on port buffers"
  }

  # Keep the buffer at each port through the repairs, which would otherwise
  # remove those that do not pay for their delay
  proc keep_port_buffers {} {
    set count 0
    foreach bterm [[ord::get_db_block] getBTerms] {
      set net [$bterm getNet]
      if { [$bterm getSigType] in {POWER GROUND} || $net eq "NULL" } {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { [is_buffer $inst] } {
          $inst setDoNotTouch 1
          incr count
        }
      }
    }
    puts "domains: $count port buffers kept"
  }

  proc on_port { inst } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$iterm isSpecial] && [$net getBTermCount] > 0 } {
        return 1
      }
    }
    return 0
  }

  # Put each switched cell that lies in no band into the band whose cells it
  # alone serves: its driver and its loads that lie in bands all lie in one,
  # a macro counting as the band of its wrapper. Repeated until nothing
  # changes, so that chains of buffers follow their loads. A cell on a port
  # stays beside its pin, because a long wire from the pin would need an
  # antenna diode, and a diode in the switched rows on a port net conducts
  # into VDD_EQ while the rail is off.
  proc join_bands {} {
    set block [ord::get_db_block]
    set wrapper_band [dict create]
    foreach group [$block getGroups] {
      if { [string match aon_* [$group getName]] } {
        continue
      }
      foreach inst [$group getInsts] {
        dict set wrapper_band [file dirname [$inst getName]] $group
      }
    }
    set free {}
    foreach inst [$block getInsts] {
      if { [$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock] && ![on_port $inst] } {
        lappend free $inst
      }
    }
    set joined 0
    set changed 1
    while { $changed } {
      set changed 0
      set still_free {}
      foreach inst $free {
        set bands {}
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if { $net eq "NULL" || [$iterm isSpecial] } {
            continue
          }
          foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if { $other_inst eq $inst || [$other isOutputSignal] == [$iterm isOutputSignal] } {
              continue
            }
            set group [$other_inst getGroup]
            if { [[$other_inst getMaster] isBlock] } {
              set parent [file dirname [$other_inst getName]]
              set group [expr { [dict exists $wrapper_band $parent] ? [dict get $wrapper_band $parent] : "NULL" }]
            }
            if { $group ne "NULL" && $group ni $bands } {
              lappend bands $group
            }
          }
        }
        if { [llength $bands] == 1 && ![string match aon_* [[lindex $bands 0] getName]] } {
          [lindex $bands 0] addInst $inst
          incr joined
          set changed 1
        } else {
          lappend still_free $inst
        }
      }
      set free $still_free
    }
    puts "domains: $joined cells joined the band they serve, [llength $free] left free"
  }

  # Drop the datapath bands, which only guide placement. The always-on
  # groups stay, with their regions.
  proc drop_bands {} {
    set block [ord::get_db_block]
    set count 0
    foreach group [$block getGroups] {
      if { [string match aon_* [$group getName]] } {
        continue
      }
      set region [$group getRegion]
      foreach inst [$group getInsts] {
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
      if { $region ne "NULL" } {
        odb::dbRegion_destroy $region
      }
      incr count
    }
    puts "domains: $count bands dropped"
  }
}
