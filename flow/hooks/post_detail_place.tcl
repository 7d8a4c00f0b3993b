# Supplies of the placed cells

source [file join [file dirname [info script]] .. domains.tcl]
domains::connect_supplies
