# Parasitics of a routed database, in a session of their own: extraction
# drops the router's patches, so a session that writes the database must not
# extract before it does. IQC_EXTRACT_ODB is read, IQC_EXTRACT_SPEF written.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(IQC_EXTRACT_ODB) 5_1_grt.sdc

set spef $::env(RESULTS_DIR)/$::env(IQC_EXTRACT_SPEF)
file delete -force $spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
# The extractor only warns when it finds no wires, and then writes nothing.
if { ![file exists $spef] || [file size $spef] == 0 } {
  error "no parasitics written to $spef: is $::env(IQC_EXTRACT_ODB) routed?"
}
