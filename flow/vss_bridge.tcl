set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# VSS ACROSS THE DOMAIN GAP
# pdngen keeps the two grids apart. Each M8 VSS strap of the always-on grid is
# continued across the gap to the region's strap at the same height, so that
# VSS is one net in metal.

set region_box [lindex [[$block findRegion PD_EST] getBoundaries] 0]
set region_x0 [$region_box xMin]
set vss [$block findNet VSS]
set m8 [[$block getTech] findLayer M8]
set bridges 0
foreach swire [$vss getSWires] {
  foreach box [$swire getWires] {
    if { [$box getTechLayer] ne $m8 || [$box isVia] } {
      continue
    }
    if { [$box xMax] < $region_x0 && [$box xMax] > $region_x0 - 10 * $dbu } {
      odb::dbSBox_create $swire $m8 [$box xMax] [$box yMin] [expr {$region_x0 + $dbu}] [$box yMax] STRIPE
      incr bridges
    }
  }
}
if { !$bridges } {
  utl::error FLW 940 "No M8 VSS strap reaches the domain gap."
}
utl::info FLW 941 "Joined VSS across the domain gap with $bridges M8 straps."
