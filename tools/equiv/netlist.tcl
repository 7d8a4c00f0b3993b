# Write the Verilog of a layout database

set source $::env(EQUIV_LAYOUT)
if {[string match *.def $source]} {
  foreach lef $::env(EQUIV_LEF) {
    read_lef $lef
  }
  read_def $source
} else {
  read_db $source
}
write_verilog $::env(EQUIV_VERILOG)
