# Metal-only ECO: routing of the changed nets

set round $::env(ECO_ROUND)
read_db $::env(RESULTS_DIR)/${round}_patch.odb
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
set file [open $::env(RESULTS_DIR)/${round}_nets.txt]
set changed [dict create]
foreach name [split [string trim [read $file]] "\n"] {
  dict set changed $name 1
}
close $file

# Hold every other net as a special net, with its shapes as special wires
# The router moves the wires of other nets to make way, and keeps special
# wires as they are, so the other masks stay exactly as in the start layout.
set held 0
set shapes 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $changed [$net getName]] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    set special [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set shape [odb::dbShape]
    while { [$iterator next $shape] } {
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $special $via [expr { [$shape xMin] - [$box xMin] }] \
          [expr { [$shape yMin] - [$box yMin] }] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "metal_route: $held nets held with $shapes shapes, [dict size $changed] nets to route"

# Keep the changed nets of a round away from their neighbours
# Long new wires beside a clock net add to its capacitance and move its
# registers' clock arrival.
# A listed net that still has its wires may make way for the others; it
# keeps its own rules.
if { [info exists ::env(ECO_SPACING)] && $::env(ECO_SPACING) ne "" } {
  create_ndr -name eco_spacing -spacing *$::env(ECO_SPACING)
  set spaced 0
  dict for { name value } $changed {
    if { [[$block findNet $name] getWire] eq "NULL" } {
      assign_ndr -ndr eco_spacing -net $name
      incr spaced
    }
  }
  puts "metal_route: $spaced nets routed at $::env(ECO_SPACING) times the layers' spacing"
}

# Route the changed nets
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -congestion_iterations 30
detailed_route {*}$::env(ECO_ROUTE_ARGS) -output_drc $::env(REPORTS_DIR)/${round}_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)

# Check the cells and the routes
if { [llength [$block getInsts]] != $cells_before } {
  utl::error FLW 992 "The router changed the number of cells."
}
set open 0
dict for { name value } $changed {
  set net [$block findNet $name]
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL" } {
    puts "metal_route: $name is not routed"
    incr open
  }
}
if { $open } {
  utl::error FLW 993 "$open changed nets are not routed."
}
# Write the routed nets, without the held shapes, which the copy leaves out
foreach net [$block getNets] {
  if { ![$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
}
write_def $::env(RESULTS_DIR)/${round}_routes.def
