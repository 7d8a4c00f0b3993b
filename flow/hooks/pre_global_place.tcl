# Port buffers by domain

source [file join [file dirname [info script]] .. domains.tcl]

domains::buffer_ports sg13g2_buf_4
domains::assign_added_cells
domains::join_bands
domains::connect_supplies
