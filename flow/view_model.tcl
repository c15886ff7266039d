# Exactly one corner is loaded. With the slow corner loaded beside it, the
# fast model took the slow clock-to-output times and hid hold misses at the
# block's ports.
if { [llength $::env(CORNERS)] != 1 } {
  error "a timing model needs exactly one corner, not '$::env(CORNERS)'"
}

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# ROUTED PARASITICS

set spef $::env(RESULTS_DIR)/6_final.spef
if { ![file exists $spef] || [file size $spef] == 0 } {
  error "no parasitics in $spef"
}
set corner $::env(CORNERS)
read_spef -corner $corner $spef

# CONSTRAINTS
# sdc.tcl propagates the clocks and picks the reference registers of the
# port budgets only once the tree is marked as built.

set ::clock_tree_built 1
read_sdc $::env(IQC_VIEW_SDC)

write_timing_model -library_name iqc_$corner -cell_name iqc $::env(IQC_VIEW_LIB)
