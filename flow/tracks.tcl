# M4 TRACKS ON THE SRAM PINS
# The SRAM pins are 24 nm squares on M4 at the macro edge. The platform's M4
# tracks pass 30 nm beside the history macros' pins, since the macros stand
# on the core's first row, and in run13 the router found no path from 18 of
# them (DRT-0255) while the R store's pins, on track, were reached. The M4
# tracks are therefore laid through the history pins, and floorplan.tcl puts
# the R store on the same grid.
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m4 [[$block getTech] findLayer M4]
set grid [$block findTrackGrid $m4]
lassign [$grid getGridX] x_offset x_next
lassign [$grid getGridY] y_offset y_next

set pin_y ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeram7_256x32" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      set box [$iterm getBBox]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
      break
    }
  }
  break
}
if { $pin_y eq "" } {
  utl::error FLW 946 "No history macro pin to lay the M4 tracks on."
}

set y_pitch [expr {$y_next - $y_offset}]
odb::dbTrackGrid_destroy $grid
make_tracks M4 -x_offset [expr {double($x_offset) / $dbu}] -x_pitch [expr {double($x_next - $x_offset) / $dbu}] \
  -y_offset [expr {double($pin_y % $y_pitch) / $dbu}] -y_pitch [expr {double($y_pitch) / $dbu}]
utl::info FLW 947 "M4 tracks from y = [expr {double($pin_y % $y_pitch) / $dbu}] um, through the history macro pins."
