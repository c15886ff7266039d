# Before repair_design: constant nets, then the scan enable tree.
set iqc_flow_dir [file dirname [file normalize [info script]]]
source [file join $iqc_flow_dir constants.tcl]
source [file join $iqc_flow_dir scan_enable_tree.tcl]
