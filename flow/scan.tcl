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

  proc pin_centre { bterm } {
    set box [$bterm getBBox]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }

  # Manhattan distance from a flop to a port's pin
  proc distance { inst bterm } {
    lassign [centre $inst] x y
    lassign [pin_centre $bterm] pin_x pin_y
    return [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
  }

  # The flop nearest to a port's pin that is not yet taken and, for the
  # end of a chain, neither a synchronizer's first stage nor on a tied-off
  # reset, either of which would leave the scan output unknown after reset
  proc nearest { flops bterm taken end } {
    set keyed [lmap inst $flops { list $inst [distance $inst $bterm] }]
    foreach entry [lsort -integer -index 1 $keyed] {
      set inst [lindex $entry 0]
      if { [dict exists $taken $inst] } {
        continue
      }
      if { $end && ([is_first_stage $inst] || ![has_reset $inst]) } {
        continue
      }
      return $inst
    }
    return ""
  }

  # A clock net that one of the datapath's gates or clones drives
  proc is_gated { net } {
    set driver [$net getFirstOutput]
    return [expr { $driver ne "NULL" && [string match sg13g2_slgcp_* [[[$driver getInst] getMaster] getName]]
                   && [string match *u_cg_* [[$driver getInst] getName]] }]
  }

  # Keep the flops of each clock gate together, in the order of the first
  # one met, so that a shift path between neighbours seldom crosses from
  # one branch of the clock to another and needs no hold buffers
  proc by_clock { flops } {
    set members [dict create]
    foreach inst $flops {
      set net [[$inst findITerm CLK] getNet]
      if { $net ne "NULL" && [is_gated $net] } {
        dict lappend members [$net getName] $inst
      }
    }
    set order {}
    set placed [dict create]
    foreach inst $flops {
      if { [dict exists $placed $inst] } {
        continue
      }
      set net [[$inst findITerm CLK] getNet]
      set group [list $inst]
      if { $net ne "NULL" && [dict exists $members [$net getName]] } {
        set group [dict get $members [$net getName]]
      }
      foreach member $group {
        lappend order $member
        dict set placed $member 1
      }
    }
    return $order
  }

  # Chains first to first + count - 1 through the flops of one domain. Each
  # chain starts on the free flop nearest to its scan_in pin and ends on the
  # free one nearest to its scan_out pin, so that the scan port paths stay
  # short in every placement. The other flops are cut by x, west to east,
  # into slices of nearly equal length, and each slice runs south along its
  # west half and back north along its east half, between the two.
  proc chains { flops first count band } {
    set block [ord::get_db_block]
    if { [llength $flops] < 2 * $count } {
      utl::error FLW 935 "[llength $flops] flops are too few for $count chains."
    }

    # Heads and tails beside their pins
    set taken [dict create]
    set heads {}
    set tails {}
    for { set c $first } { $c < $first + $count } { incr c } {
      set head [nearest $flops [$block findBTerm "scan_in\[$c\]"] $taken 0]
      dict set taken $head 1
      lappend heads $head
    }
    for { set c $first } { $c < $first + $count } { incr c } {
      set tail [nearest $flops [$block findBTerm "scan_out\[$c\]"] $taken 1]
      if { $tail eq "" } {
        utl::error FLW 936 "No flop is left that may end chain $c."
      }
      dict set taken $tail 1
      lappend tails $tail
    }

    # Slices of the rest by x
    set rest {}
    foreach inst $flops {
      if { ![dict exists $taken $inst] } {
        lappend rest [list $inst [lindex [centre $inst] 0]]
      }
    }
    set sorted [lmap entry [lsort -integer -index 1 $rest] { lindex $entry 0 }]
    set total [llength $sorted]
    set chains {}
    for { set i 0 } { $i < $count } { incr i } {
      set slice [lrange $sorted [expr { $i * $total / $count }] [expr { ($i + 1) * $total / $count - 1 }]]
      set half  [expr { [llength $slice] / 2 }]
      set middle [concat [serpentine [lrange $slice 0 [expr { $half - 1 }]] $band 0] \
                         [serpentine [lrange $slice $half end] $band 1]]
      lappend chains [concat [lindex $heads $i] [by_clock $middle] [lindex $tails $i]]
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

  # Put a scan output clamp under its port, in the bottom row of its region,
  # between the chain's last flop south of the region and the port buffer
  # at the pin. Left where global placement put it, with a tie on its
  # input, a clamp lay up to 520 um from its pin.
  proc place_clamp { clamp bterm } {
    set group [$clamp getGroup]
    if { $group eq "NULL" || [$group getRegion] eq "NULL" } {
      utl::error FLW 937 "The scan output clamp [$clamp getName] lies in no region."
    }
    set x [expr { [lindex [pin_centre $bterm] 0] - [[$clamp getMaster] getWidth] / 2 }]
    set y ""
    foreach part [[$group getRegion] getBoundaries] {
      if { $x >= [$part xMin] && $x + [[$clamp getMaster] getWidth] <= [$part xMax] } {
        set y [$part yMin]
      }
    }
    if { $y eq "" } {
      utl::error FLW 938 "The region of [$clamp getName] does not reach under [$bterm getName]."
    }
    set kept [$clamp isDoNotTouch]
    $clamp setDoNotTouch 0
    $clamp setLocation $x $y
    $clamp setPlacementStatus PLACED
    $clamp setDoNotTouch $kept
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
    set chains [concat [chains $switched 0 16 $band] [chains $always_on 16 2 $band]]

    set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
    set c 0
    foreach chain $chains {
      set scan_in  [$block findBTerm "scan_in\[$c\]"]
      set scan_out [$block findBTerm "scan_out\[$c\]"]
      set previous [$scan_in getNet]
      foreach inst $chain {
        domains::move_load [$inst findITerm SCD] $previous
        set q [$inst findITerm Q]
        if { [$q getNet] eq "NULL" } {
          $q connect [odb::dbNet_create $block scan_q_[regsub -all {[/.\[\]]} [$inst getName] _]]
        }
        set previous [$q getNet]
      }

      # Drive the clamp or the port from the last flop
      lassign [chain_end $c] kind end tie
      if { $kind eq "pin" } {
        domains::move_load $end $previous
        place_clamp [$end getInst] $scan_out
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

      set head [lindex $chain 0]
      set tail [lindex $chain end]
      set head_distance [format %.1f [expr { [distance $head $scan_in] / double($dbu) }]]
      set tail_distance [format %.1f [expr { [distance $tail $scan_out] / double($dbu) }]]
      puts $report "chain $c length [llength $chain] first [$head getName] at $head_distance um\
        last [$tail getName] at $tail_distance um"
      puts "scan: chain $c of [llength $chain] flops, first $head_distance um from scan_in\[$c\],\
        last $tail_distance um from scan_out\[$c\]"
      incr c
    }
    close $report
  }
}
