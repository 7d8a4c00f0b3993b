# Clone gate on a foreign enable

lassign $argv source target
if {$target eq ""} {
  puts stderr "move_clone_gate: usage: tclsh move_clone_gate.tcl PLACED.def EDITED.def"
  exit 1
}

set channel [open $source]
set text [read $channel]
close $channel

# list the clock gates
set nets_start [string first "\nNETS " $text]
if {$nets_start < 0} {
  puts stderr "move_clone_gate: no NETS section in $source"
  exit 1
}
set names {}
foreach {line name} [regexp -all -inline -line {^\s*- (\S+) sg13g2_slgcp_1 } [string range $text 0 $nets_start]] {
  lappend names $name
}
set names [lsort $names]

# find a clone, a gate named as another with a numeric suffix
set clone ""
foreach name $names {
  if {[regexp {^(.*)_[0-9]+(/u_cell)$} $name -> base cell] && "$base$cell" in $names} {
    set clone $name
    break
  }
}
if {$clone eq ""} {
  puts stderr "move_clone_gate: no cloned clock gate in $source"
  exit 1
}

# find the net of one GATE pin
proc gate_net {text start name} {
  set pin "( $name GATE )"
  set at [string first $pin $text $start]
  if {$at < 0 || [string first $pin $text [expr {$at + 1}]] >= 0} {
    puts stderr "move_clone_gate: GATE of $name is not connected exactly once"
    exit 1
  }
  set head [string last ";" $text $at]
  if {![regexp -start $head {;\s*-\s+(\S+)} $text -> net]} {
    puts stderr "move_clone_gate: no net found around GATE of $name"
    exit 1
  }
  return [list $at $net]
}
lassign [gate_net $text $nets_start $clone] clone_at clone_net

# take the enable of a gate of another name in the same module, on another net
set module [file dirname $base]
set leaf [lindex [split [file tail $base] .] end]
set other ""
foreach name $names {
  set wrapper [file dirname $name]
  if {[file dirname $wrapper] ne $module || [lindex [split [file tail $wrapper] .] end] eq $leaf} {
    continue
  }
  if {[regexp {_[0-9]+$} $wrapper]} {
    continue
  }
  lassign [gate_net $text $nets_start $name] other_at other_net
  if {$other_net ne $clone_net} {
    set other $name
    break
  }
}
if {$other eq ""} {
  puts stderr "move_clone_gate: no other gate enable in $module"
  exit 1
}

# move the pin, the later edit first so that the earlier index holds
set pin "( $clone GATE )"
set clone_end [expr {$clone_at + [string length $pin]}]
set other_end [expr {$other_at + [string length "( $other GATE )"]}]
set edits [lsort -integer -decreasing -index 0 [list \
  [list $clone_at $clone_end ""] [list $other_end $other_end " $pin"]]]
foreach edit $edits {
  lassign $edit from to insert
  set text "[string range $text 0 [expr {$from - 1}]]$insert[string range $text $to end]"
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "move_clone_gate: GATE of $clone moved from net $clone_net to net $other_net, the enable of $other"
