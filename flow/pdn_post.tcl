source [file join [file dirname [info script]] vss_bridge.tcl]
source [file join [file dirname [info script]] macro_straps.tcl]
