# Layout picture

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Show cells, macros, regions and pins, without the grid and wires.
# Any error ends the session, which would otherwise wait for its window.
# The area is given because an offscreen window has no view to save.
if { [catch {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Regions" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  # Draw the signal and clock wires of a routed layout, over the cells
  # rather than under the fill
  if { [info exists ::env(PICTURE_WIRES)] } {
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
  }
  set die [[ord::get_db_block] getDieArea]
  set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
  save_image -area $area -resolution [expr { [lindex $area 2] / $::env(PICTURE_WIDTH) }] $::env(PICTURE_PNG)
} message] } {
  puts "Error: $message"
  exit 1
}
exit
