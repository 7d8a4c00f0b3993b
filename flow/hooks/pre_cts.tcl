# Clock plan ahead of the tree builder

source [file join [file dirname [info script]] .. domains.tcl]
source [file join [file dirname [info script]] .. reset_tree.tcl]
set ::clock_step before_tree
source [file join [file dirname [info script]] .. clock.tcl]

# Keep the port buffers, so that no port meets logic directly
domains::keep_port_buffers
