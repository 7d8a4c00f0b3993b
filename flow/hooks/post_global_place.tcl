# Scan stitching by location

source [file join [file dirname [info script]] .. domains.tcl]
source [file join [file dirname [info script]] .. scan.tcl]
scan::stitch
