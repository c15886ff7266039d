# ABSTRACT

read_lef $::env(TECH_LEF)
read_lef $::env(IQC_VIEWS)/iqc.lef
set master [[ord::get_db] findMaster iqc]
if { $master eq "NULL" } {
  error "no macro iqc read from $::env(IQC_VIEWS)/iqc.lef"
}
foreach name {VDD VDD_EST VSS} {
  set mterm [$master findMTerm $name]
  if { $mterm eq "NULL" } {
    error "iqc.lef has no pin $name"
  }
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if { "M9" ni $layers } {
    error "pin $name of iqc.lef has no shape on M9"
  }
}
utl::info FLW 1031 "iqc.lef: [llength [$master getMTerms]] pins."

# TIMING MODELS

foreach corner $::env(IQC_VIEW_CORNERS) {
  read_liberty $::env(IQC_VIEWS)/iqc_$corner.lib
  set cell [get_lib_cells -quiet iqc_$corner/iqc]
  if { [llength $cell] == 0 } {
    error "no cell iqc in iqc_$corner.lib"
  }
  utl::info FLW 1032 "iqc_$corner.lib: [llength [get_lib_pins iqc_$corner/iqc/*]] pins."
}
