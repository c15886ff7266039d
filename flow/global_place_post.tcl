source [file join [file dirname [info script]] region.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
