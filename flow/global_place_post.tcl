source [file join [file dirname [info script]] region.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
# The scan output buffers are new cells: region.tcl gives them their domain
# and supplies (a CI run found their supply pins unconnected otherwise).
source [file join [file dirname [info script]] region.tcl]
