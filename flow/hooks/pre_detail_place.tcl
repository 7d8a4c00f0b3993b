# Domains and bands of the repair buffers

source [file join [file dirname [info script]] .. domains.tcl]
domains::assign_added_cells
domains::join_bands
domains::connect_supplies
