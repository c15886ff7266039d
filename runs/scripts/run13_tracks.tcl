# Run13 only: the M4 tracks of the global route database are moved onto the
# history SRAMs' pins, the R store and the west M4 ports follow them, the
# grid is built again and global routing is redone, so that detailed routing
# can be tried without rerunning the floorplan. IQC_ODB is read and
# IQC_OUT_ODB written.
read_db $::env(IQC_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m4 [$tech findLayer M4]
set pitch [$m4 getPitch]
set ::iqc_keep_places 1

# M4 TRACKS ON THE HISTORY PINS
set offset ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeram7_256x32" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      set box [$iterm getBBox]
      set offset [expr {(([$box yMin] + [$box yMax]) / 2) % $pitch}]
      break
    }
  }
  break
}
set grid [$block findTrackGrid $m4]
set old_offset [expr {[lindex [$grid getGridY] 0] % $pitch}]
odb::dbTrackGrid_destroy $grid
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset [expr {double($offset) / 1000}] -y_pitch 0.048
set shift [expr {($offset - $old_offset) % $pitch}]
puts "M4 tracks moved by $shift nm to offset $offset nm"

# R STORE AND WEST PORTS
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeregfile_128x64" } {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + [$block getDbUnitsPerMicron] * 27 / 100}]
    $inst setPlacementStatus FIRM
    puts "[$inst getName] moved up one row"
  }
}
set moved 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [$box getTechLayer] ne $m4 } {
        continue
      }
      set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $m4 $x0 [expr {$y0 + $shift}] $x1 [expr {$y1 + $shift}]
      incr moved
    }
  }
}
puts "$moved M4 port pins moved by $shift nm"

# GRID AND GLOBAL ROUTE
foreach name {VDD VDD_EST VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    odb::dbSWire_destroy $swire
  }
}
source $::env(IQC_FLOW_DIR)/pdn.tcl
pdngen
source $::env(IQC_FLOW_DIR)/vss_bridge.tcl
source $::env(IQC_FLOW_DIR)/route_pre.tcl
global_route -congestion_iterations 30 -verbose
write_db $::env(IQC_OUT_ODB)
