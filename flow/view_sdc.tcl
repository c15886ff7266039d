source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# ROUTED PARASITICS
# The reference registers of the port budgets are chosen by their routed
# clock arrival, so the parasitics are read before the constraints.

set spef $::env(RESULTS_DIR)/6_final.spef
if { ![file exists $spef] || [file size $spef] == 0 } {
  error "no parasitics in $spef"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# CONSTRAINTS

set ::clock_tree_built 1
read_sdc $::env(IQC_VIEW_SDC)
write_sdc -no_timestamp $::env(IQC_VIEW_SDC_OUT)
