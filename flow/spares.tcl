# Spare cells for later metal-only changes
#
# Groups of spare gates in every band of every column and in the always-on
# block, placed after global placement while the bands still stand. Each
# group's inputs are tied low by tie cells of its own; the spares are kept
# from optimization and join the group of the band or region that they lie
# in, so that each is in the domain of its place. The spares are marked as
# cells of the netlist, so that the domain assignment of added cells leaves
# them in their place; their tie cells follow the spares that they tie.

namespace eval spares {
  # One group: two inverters, two NAND2, two NOR2, an AOI21 and a MUX2,
  # at drive 2 so that a spare can drive a rerouted net
  variable group_cells {sg13g2_inv_2 sg13g2_inv_2 sg13g2_nand2_2 sg13g2_nand2_2
    sg13g2_nor2_2 sg13g2_nor2_2 sg13g2_a21oi_2 sg13g2_mux2_2}
  # Loads of one tie cell, within the library's fanout limit of 8
  variable tie_loads 8

  proc um { dbu } {
    return [expr { $dbu / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
  }

  # Make one group at (x, y) in database units, members of group, named
  # from stem
  proc make_group { stem x y group } {
    variable group_cells
    variable tie_loads
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set inputs {}
    set made {}
    set offset 0
    set index 0
    foreach cell $group_cells {
      set master [$db findMaster $cell]
      if { $master eq "NULL" } {
        utl::error FLW 961 "The library has no $cell for the spare cells."
      }
      set inst [odb::dbInst_create $block $master ${stem}_$index]
      $inst setLocation [expr { $x + $offset }] $y
      $inst setPlacementStatus PLACED
      set offset [expr { $offset + [$master getWidth] }]
      odb::dbBoolProperty_create $inst synthesized 1
      if { $group ne "NULL" } {
        $group addInst $inst
      }
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          lappend inputs $iterm
        }
      }
      lappend made $inst
      incr index
    }
    # Tie the inputs low, a tie cell for each eight of them
    set tie_master [$db findMaster sg13g2_tielo]
    set ties 0
    for { set first 0 } { $first < [llength $inputs] } { incr first $tie_loads } {
      set tie [odb::dbInst_create $block $tie_master ${stem}_tie$ties]
      $tie setLocation [expr { $x + $offset }] $y
      $tie setPlacementStatus PLACED
      set offset [expr { $offset + [$tie_master getWidth] }]
      if { $group ne "NULL" } {
        $group addInst $tie
      }
      set net [odb::dbNet_create $block ${stem}_tie$ties]
      [$tie getFirstOutput] connect $net
      foreach iterm [lrange $inputs $first [expr { $first + $tie_loads - 1 }]] {
        $iterm connect $net
      }
      lappend made $tie
      incr ties
    }
    foreach inst $made {
      $inst setDoNotTouch 1
    }
    return [llength $made]
  }

  # Groups spread along the middle of each region's boxes: count groups in
  # each band of the datapath, and count in the always-on register block
  proc place_all { count } {
    variable group_cells
    set block [ord::get_db_block]
    set places {}
    foreach region [$block getRegions] {
      set name [$region getName]
      if { [string match pair*_* $name] || [string match hub_* $name] || $name eq "aon_block" } {
        lappend places $region
      }
    }
    set groups 0
    set cells 0
    foreach region $places {
      set name [$region getName]
      set group [$block findGroup $name]
      # The largest box of the region
      set best ""
      foreach box [$region getBoundaries] {
        set area [expr { double([$box dx]) * [$box dy] }]
        if { $best eq "" || $area > [lindex $best 0] } {
          set best [list $area $box]
        }
      }
      set box [lindex $best 1]
      for { set i 0 } { $i < $count } { incr i } {
        set x [expr { [$box xMin] + round(([$box dx] - 20.0 * [$block getDbUnitsPerMicron]) * ($i + 0.5) / $count) }]
        set y [expr { [$box yMin] + [$box dy] / 2 }]
        incr cells [make_group spare_${name}_$i $x $y $group]
        incr groups
      }
    }
    puts "spares: $groups groups of [llength $group_cells] gates in [llength $places] places, $cells cells with their ties"
  }
}
