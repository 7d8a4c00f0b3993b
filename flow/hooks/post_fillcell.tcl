# Supplies of the fillers

source [file join [file dirname [info script]] .. domains.tcl]
domains::connect_supplies
