# Wires from DEF text

namespace eval wires {
  # Read the NETS entries of a DEF file, for the nets of a list
  proc read_routes { def names } {
    set wanted [dict create]
    foreach name $names {
      dict set wanted $name 1
    }
    set routes [dict create]
    set file [open $def]
    set in_nets 0
    set name ""
    while { [gets $file line] >= 0 } {
      if { !$in_nets } {
        set in_nets [string match "NETS *" $line]
        continue
      }
      if { [string match "END NETS*" $line] } {
        break
      }
      if { [regexp {^\s*- (\S+)} $line -> net] } {
        set name [expr { [dict exists $wanted $net] ? $net : "" }]
        if { $name ne "" } {
          dict set routes $name ""
        }
        continue
      }
      if { $name ne "" } {
        dict append routes $name " $line"
      }
    }
    close $file
    return $routes
  }

  # Encode the routing of one NETS entry as the net's wire
  proc encode { net text } {
    set tech [[ord::get_db] getTech]
    set block [ord::get_db_block]
    set start [string first "+ ROUTED" $text]
    if { $start < 0 } {
      return 0
    }
    set text [string range $text [expr { $start + 8 }] end]
    set end [string first " + " $text]
    if { $end >= 0 } {
      set text [string range $text 0 $end]
    }
    set text [string map {";" " " "(" " ( " ")" " ) "} $text]
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set tokens [regexp -all -inline {\S+} $text]
    set count [llength $tokens]
    set paths 0
    set x ""
    set y ""
    set i 0
    while { $i < $count } {
      set token [lindex $tokens $i]
      if { $token eq "NEW" } {
        incr i
        continue
      }
      set layer [$tech findLayer $token]
      if { $layer ne "NULL" } {
        $encoder newPath $layer ROUTED
        incr paths
        incr i
        continue
      }
      if { $token eq "TAPER" } {
        incr i
        continue
      }
      if { $token eq "(" } {
        set close [lsearch -start $i $tokens ")"]
        set point [lrange $tokens [expr { $i + 1 }] [expr { $close - 1 }]]
        if { [lindex $point 0] ne "*" } {
          set x [lindex $point 0]
        }
        if { [lindex $point 1] ne "*" } {
          set y [lindex $point 1]
        }
        if { [llength $point] == 3 } {
          $encoder addPoint $x $y [lindex $point 2]
        } else {
          $encoder addPoint $x $y
        }
        set i [expr { $close + 1 }]
        continue
      }
      if { $token eq "RECT" } {
        set box [lrange $tokens [expr { $i + 2 }] [expr { $i + 5 }]]
        $encoder addRect {*}$box
        set i [expr { $i + 7 }]
        continue
      }
      set via [$tech findVia $token]
      if { $via ne "NULL" } {
        $encoder addTechVia $via
        incr i
        continue
      }
      set via [$block findVia $token]
      if { $via ne "NULL" } {
        $encoder addVia $via
        incr i
        continue
      }
      utl::error FLW 971 "Cannot read '$token' in the routing of [$net getName]."
    }
    $encoder end
    return $paths
  }
}
