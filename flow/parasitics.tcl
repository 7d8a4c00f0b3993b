# Parasitics of the routed wires

# Extract once with the kit's nominal rules and give each corner the
# capacitance scale of RCX_CORNER_SCALES, by the unit of its own copy
proc read_corner_parasitics { spef } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  set file [open $spef]
  set text [read $file]
  close $file
  set unit [string first "*C_UNIT 1 PF" $text]
  if { $unit < 0 } {
    utl::error FLW 961 "$spef gives its capacitance in another unit than 1 PF."
  }
  foreach { corner scale } $::env(RCX_CORNER_SCALES) {
    set copy [file rootname $spef]_$corner.spef
    set file [open $copy w]
    puts -nonewline $file [string replace $text $unit [expr { $unit + 11 }] "*C_UNIT $scale PF"]
    close $file
    read_spef -corner $corner $copy
  }
}
