# Drop output ports from a netlist

lassign $argv source target top
set ports [lrange $argv 3 end]

set channel [open $source]
set text [read $channel]
close $channel

# find the top module
if {![regexp -indices "\\mmodule\\s+$top\\s*\\(" $text header_start]} {
  puts stderr "drop_ports: no module $top in $source"
  exit 1
}
set start [lindex $header_start 0]
set header_end [string first ";" $text $start]
set body_end [string first "endmodule" $text $header_end]
set header [string range $text $start $header_end]
set body [string range $text [expr {$header_end + 1}] [expr {$body_end - 1}]]

foreach port $ports {
  # take the name out of the port list
  set count [regsub "\\s*,\\s*\\m$port\\M(\\s*\\))" $header {\1} header]
  if {$count == 0} {
    set count [regsub "(\\()\\s*\\m$port\\M\\s*,\\s*" $header {\1} header]
  }
  if {$count != 1} {
    puts stderr "drop_ports: port $port not found once in the header of $top"
    exit 1
  }

  # keep the net as a wire, so that its drivers still connect
  set count [regsub "(\\n\\s*)output(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;" $body "\\1wire\\2 $port;" body]
  if {$count != 1} {
    puts stderr "drop_ports: no single output declaration of $port in $top"
    exit 1
  }
  puts "drop_ports: $port is now a wire of $top"
}

set channel [open $target w]
puts -nonewline $channel [string range $text 0 [expr {$start - 1}]]
puts -nonewline $channel $header
puts -nonewline $channel $body
puts -nonewline $channel [string range $text $body_end end]
close $channel
