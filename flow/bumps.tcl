read_db $::env(IQC_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set region_box [lindex [[$block findRegion PD_EST] getBoundaries] 0]
set m9 [[$block getTech] findLayer M9]

# BUMP ARRAY
# 40 um pitch, centred on the die, VSS and supply in a checkerboard. A supply
# bump whose centre lies over the region is VDD_EST, any other VDD. Each bump
# feeds the grid at every M9 strap of its net under its 16 um pad, on the
# strap's centre line.

set pitch 40.0
set pad 16.0
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set columns [expr {int(floor($width / $pitch))}]
set rows [expr {max(1, int(floor($height / $pitch)))}]
set x0 [expr {($width - ($columns - 1) * $pitch) / 2}]
set y0 [expr {($height - ($rows - 1) * $pitch) / 2}]
set region_x0 [expr {double([$region_box xMin]) / $dbu}]

foreach net {VDD VDD_EST VSS} {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [$box getTechLayer] eq $m9 } {
        lappend straps($net) [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
      }
    }
  }
  set points($net) {}
  set bumps($net) 0
}

for { set row 0 } { $row < $rows } { incr row } {
  for { set column 0 } { $column < $columns } { incr column } {
    set x [expr {$x0 + $column * $pitch}]
    set y [expr {$y0 + $row * $pitch}]
    if { ($row + $column) % 2 == 0 } {
      set net VSS
    } elseif { $x > $region_x0 } {
      set net VDD_EST
    } else {
      set net VDD
    }
    set found 0
    foreach {strap_x strap_y0 strap_y1} $straps($net) {
      if { abs($strap_x - $x) <= $pad / 2 && $y >= $strap_y0 && $y <= $strap_y1 } {
        lappend points($net) [format {["M9", %.3f, %.3f]} $strap_x $y]
        incr found
      }
    }
    if { !$found } {
      utl::error FLW 960 [format "No M9 %s strap under the bump at (%.1f, %.1f)." $net $x $y]
    }
    incr bumps($net)
  }
}

set out [open $::env(IQC_BUMPS) w]
puts $out "\[power\]"
foreach net {VDD VDD_EST VSS} {
  puts $out "sources.$net = \[\n  [join $points($net) ",\n  "],\n\]"
  utl::info FLW 961 "$net: $bumps($net) bumps, [llength $points($net)] source points"
}
close $out
