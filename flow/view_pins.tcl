read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# PIN SHAPES
# One row per shape, so that a supply pin gives one row for each strap or rail
# end at the die edge. A shape that touches no edge, or two, is an error.

set rows {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set edges {}
      if { [$box xMin] == [$die xMin] } { lappend edges W }
      if { [$box xMax] == [$die xMax] } { lappend edges E }
      if { [$box yMin] == [$die yMin] } { lappend edges S }
      if { [$box yMax] == [$die yMax] } { lappend edges N }
      if { [llength $edges] != 1 } {
        utl::error FLW 1040 "A shape of pin $name touches the die edges '$edges', not exactly one."
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      lappend rows [list $name $direction [lindex $edges 0] [[$box getTechLayer] getName] $x $y]
      incr shapes
    }
  }
  if { $shapes == 0 } {
    utl::error FLW 1041 "Pin $name has no shape in the final database."
  }
}

# ORDER ALONG EACH EDGE
# North and south count from west to east, west and east from south to north.

set csv [open $::env(IQC_VIEW_PINS) w]
puts $csv "name,direction,edge,layer,x_um,y_um,order"
foreach edge {N E S W} {
  set along [expr {$edge in {N S} ? 4 : 5}]
  set on_edge [lsearch -all -inline -index 2 -exact $rows $edge]
  set sorted [lsort -real -index $along [lsort -index 3 [lsort -index 0 $on_edge]]]
  set order 0
  foreach row $sorted {
    lassign $row name direction edge layer x y
    puts $csv [format "%s,%s,%s,%s,%.3f,%.3f,%d" $name $direction $edge $layer $x $y [incr order]]
  }
  utl::info FLW 1042 "Edge $edge: $order pin shapes."
}
close $csv
utl::info FLW 1043 "[llength $rows] pin shapes of [llength [$block getBTerms]] pins written to $::env(IQC_VIEW_PINS)."
