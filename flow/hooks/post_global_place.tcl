# Scan stitching by location

source [file join [file dirname [info script]] .. domains.tcl]
source [file join [file dirname [info script]] .. scan.tcl]
scan::stitch

# Buffer the scan ports, which drove nothing until the chains were stitched
domains::buffer_ports sg13g2_buf_4
domains::connect_supplies
