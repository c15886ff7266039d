# Run13 only: the power grid of the global route database is built again
# with the pin-channel M5 straps of flow/pdn.tcl, which the floorplan stage
# of later runs builds from the start. Cells, nets and route guides are
# kept. IQC_ODB is read and IQC_OUT_ODB written.
read_db $::env(IQC_ODB)
set block [ord::get_db_block]
set ::iqc_keep_places 1

foreach name {VDD VDD_EST VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    odb::dbSWire_destroy $swire
  }
}

source $::env(IQC_FLOW_DIR)/pdn.tcl
pdngen
source $::env(IQC_FLOW_DIR)/vss_bridge.tcl
write_db $::env(IQC_OUT_ODB)
