# Scan insertion

namespace eval scan {
  # Plain flop and its scan twin, pin for pin with SCD and SCE added
  variable twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
  }

  proc twin { master_name } {
    variable twins
    if { [dict exists $twins $master_name] } {
      return [dict get $twins $master_name]
    }
    return ""
  }

  # Replace every flop by its scan twin under the same name, with its scan
  # enable on the port. The scan data pins stay open until the chains are
  # stitched after global placement.
  proc swap_flops {} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set swapped [dict create]
    set flops {}
    foreach inst [$block getInsts] {
      if { [twin [[$inst getMaster] getName]] ne "" } {
        lappend flops [$inst getName]
      }
    }
    foreach name $flops {
      set inst  [$block findInst $name]
      set twin  [twin [[$inst getMaster] getName]]
      set group [$inst getGroup]
      set synthesized [expr { [odb::dbBoolProperty_find $inst synthesized] ne "NULL" }]
      set pins  {}
      foreach iterm [$inst getITerms] {
        if { [$iterm getNet] ne "NULL" && ![$iterm isSpecial] } {
          lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
      foreach { pin net } $pins {
        [$inst findITerm $pin] connect $net
      }
      [$inst findITerm SCE] connect $scan_enable
      if { $group ne "NULL" } {
        $group addInst $inst
      }
      if { $synthesized } {
        odb::dbBoolProperty_create $inst synthesized 1
      }
      dict incr swapped [lindex [split $name /] 0]
    }
    dict for { module count } $swapped {
      puts "scan: $count flops of $module swapped for scan flops"
    }
  }

  proc is_scan_flop { inst } {
    variable twins
    return [expr { [[$inst getMaster] getName] in [dict values $twins] }]
  }

  proc centre { inst } {
    set box [$inst getBBox]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }

  # First stage of a synchronizer: its data input is a constant and its
  # output feeds nothing but another flop's data input
  proc is_first_stage { inst } {
    set d [[$inst findITerm D] getNet]
    if { $d eq "NULL" || [$d getFirstOutput] eq "NULL" } {
      return 0
    }
    if { ![string match sg13g2_tie* [[[[$d getFirstOutput] getInst] getMaster] getName]] } {
      return 0
    }
    set q [[$inst findITerm Q] getNet]
    if { $q eq "NULL" } {
      return 0
    }
    foreach iterm [$q getITerms] {
      if { [$iterm isInputSignal] && !([is_scan_flop [$iterm getInst]] && [[$iterm getMTerm] getName] eq "D") } {
        return 0
      }
    }
    return 1
  }

  # The flop's reset pin is driven by logic, not tied off
  proc has_reset { inst } {
    set reset [$inst findITerm RESET_B]
    if { $reset eq "NULL" || [$reset getNet] eq "NULL" } {
      return 0
    }
    set driver [[$reset getNet] getFirstOutput]
    return [expr { $driver ne "NULL" && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] }]
  }

  # Order flops along a serpentine of bands of the given height, going
  # north when up is 1 and south otherwise
  proc serpentine { flops band up } {
    set keyed {}
    foreach inst $flops {
      lassign [centre $inst] x y
      set row [expr { $y / $band }]
      lappend keyed [list $inst $row $x]
    }
    set keyed [lsort -integer -index 1 [expr { $up ? "-increasing" : "-decreasing" }] $keyed]
    set order {}
    set rows [dict create]
    foreach entry $keyed {
      dict lappend rows [lindex $entry 1] $entry
    }
    set east 1
    foreach row [dict keys $rows] {
      set entries [lsort -integer -index 2 [expr { $east ? "-increasing" : "-decreasing" }] [dict get $rows $row]]
      foreach entry $entries {
        lappend order [lindex $entry 0]
      }
      set east [expr { !$east }]
    }
    return $order
  }

  # Cut flops into chains of nearly equal length by x, west to east. Each
  # chain runs south along its west half and back north along its east
  # half, so that it starts and ends near the north edge, where its scan
  # ports are.
  proc chains { flops count band } {
    set sorted [lsort -integer -index 1 [lmap inst $flops { list $inst [lindex [centre $inst] 0] }]]
    set sorted [lmap entry $sorted { lindex $entry 0 }]
    set chains {}
    set total [llength $sorted]
    for { set c 0 } { $c < $count } { incr c } {
      set first [expr { $c * $total / $count }]
      set last  [expr { ($c + 1) * $total / $count - 1 }]
      set slice [lrange $sorted $first $last]
      set half  [expr { [llength $slice] / 2 }]
      set chain [concat [serpentine [lrange $slice 0 [expr { $half - 1 }]] $band 0] \
                        [serpentine [lrange $slice $half end] $band 1]]
      # End no chain on a synchronizer's first stage, nor on a flop whose
      # reset is tied off, which would leave the scan output unknown after
      # reset: move the last flop that is neither to the end
      set last [expr { [llength $chain] - 1 }]
      for { set j $last } { $j >= 0 && ([is_first_stage [lindex $chain $j]] || ![has_reset [lindex $chain $j]]) } { incr j -1 } {}
      if { $j >= 0 && $j < $last } {
        set chain [concat [lreplace $chain $j $j] [list [lindex $chain $j]]]
      }
      lappend chains $chain
    }
    return $chains
  }

  # The pin or port that the end of chain c drives, and its tie cell: for
  # the switched chains the data input of the scan output clamp, found back
  # from the port through buffers, for the always-on chains the port itself
  proc chain_end { c } {
    set block [ord::get_db_block]
    set bterm [$block findBTerm "scan_out\[$c\]"]
    set net [$bterm getNet]
    while { 1 } {
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" } {
        utl::error FLW 931 "scan_out\[$c\] has no driver."
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if { [string match sg13g2_tie* $master] } {
        return [list port $bterm $inst]
      }
      if { [string match sg13g2_buf_* $master] } {
        set net [[$inst findITerm A] getNet]
        continue
      }
      if { [string match sg13g2_and2_* $master] } {
        set data [$inst findITerm A]
        set tie [[[$data getNet] getFirstOutput] getInst]
        if { ![string match sg13g2_tie* [[$tie getMaster] getName]] } {
          utl::error FLW 932 "The scan output clamp [$inst getName] is already driven."
        }
        return [list pin $data $tie]
      }
      utl::error FLW 933 "scan_out\[$c\] is driven by [$inst getName], not by a clamp or a tie cell."
    }
  }

  # Stitch 16 chains through the switched flops and 2 through the
  # always-on flops, each from scan_in[c] to scan_out[c]
  proc stitch {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set switched {}
    set always_on {}
    foreach inst [$block getInsts] {
      if { ![is_scan_flop $inst] } {
        continue
      }
      switch -glob [$inst getName] {
        u_eq/*  { lappend switched $inst }
        u_aon/* { lappend always_on $inst }
        default { utl::error FLW 934 "Flop [$inst getName] lies in neither domain." }
      }
    }
    set band [expr { round(20.0 * $dbu) }]
    set chains [concat [chains $switched 16 $band] [chains $always_on 2 $band]]

    set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
    set c 0
    foreach chain $chains {
      set previous [[$block findBTerm "scan_in\[$c\]"] getNet]
      foreach inst $chain {
        domains::move_load [$inst findITerm SCD] $previous
        set q [$inst findITerm Q]
        if { [$q getNet] eq "NULL" } {
          $q connect [odb::dbNet_create $block scan_q_[regsub -all {[/.\[\]]} [$inst getName] _]]
        }
        set previous [$q getNet]
      }
      lassign [chain_end $c] kind end tie
      if { $kind eq "pin" } {
        domains::move_load $end $previous
      } else {
        $end disconnect
        $end connect $previous
      }
      set tie_net [[$tie getFirstOutput] getNet]
      if { [$tie_net getITermCount] + [$tie_net getBTermCount] <= 1 } {
        $tie setDoNotTouch 0
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
      puts $report "chain $c length [llength $chain] first [[lindex $chain 0] getName] last [[lindex $chain end] getName]"
      puts "scan: chain $c of [llength $chain] flops"
      incr c
    }
    close $report
  }
}
