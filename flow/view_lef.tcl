read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]

# SUPPLY PINS
# The grid's own pins are only the strap ends at the die edge, and
# write_abstract_lef turns the M8 and M9 straps into one obstruction over the
# whole layer. The straps are moved into the supply pins instead, with the
# V7 and V8 vias under them, so that the bumps and the integrator's grid can
# reach them. This changes only the database in memory.
proc via_top_layer { box } {
  set via [$box getTechVia]
  if { $via eq "NULL" } {
    set via [$box getBlockVia]
  }
  return [[$via getTopLayer] getName]
}

foreach name {VDD VDD_EST VSS} {
  set pin [odb::dbBPin_create [$block findBTerm $name]]
  set moved {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        if { [via_top_layer $box] in {M8 M9} } {
          lappend moved $box
        }
      } elseif { [[$box getTechLayer] getName] in {M8 M9} } {
        odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        lappend moved $box
      }
    }
  }
  if { [llength $moved] == 0 } {
    error "$name has no straps on M8 or M9"
  }
  foreach box $moved {
    odb::dbSBox_destroy $box
  }
  $pin setPlacementStatus FIRM
  utl::info FLW 1030 "$name: [llength $moved] M8 and M9 shapes moved into its pin."
}

write_abstract_lef $::env(IQC_VIEW_LEF)
