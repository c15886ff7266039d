set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS

foreach {name type} {VDD POWER VDD_EST POWER VSS GROUND} {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
  }
  $net setSpecial
  $net setSigType $type
}

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# add_global_connection -region leaves the region's cells on the first rule's
# supply without an error, so region.tcl moves them to VDD_EST by group and by
# place, and reports the counts.
source [file join [file dirname [info script]] region.tcl]

# M8 AND M9 RESISTANCE
# The platform gives M8 and M9 no resistance, which stops every later power
# grid check and analysis (PSM-0021). The values are those of the extraction
# rules, and they are kept in the database.

set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# DOMAINS

set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name PD_EST -region PD_EST -power VDD_EST -ground VSS

# REGION M5 STRAPS BETWEEN FACING MACROS
# The M2 to M5 via stacks under an M5 strap block an M4 track at every rail.
# In run13 the router found no path from SRAM pins 1.65 and 2.19 um from such
# a strap (DRT-0255), while pins 5.96 um away routed. In the region the M5
# pitch is therefore the spacing of the history pin channels divided by the
# whole number of default pitches nearest to it, and the offset puts a strap
# pair in the middle of every channel.

set history {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram7_256x32" } {
    lappend history [list [[$inst getBBox] xMin] $inst]
  }
}
set centres {}
foreach {west east} [lsort -integer -index 0 $history] {
  set west [lindex $west 1]
  set east [lindex $east 1]
  if { [$west getOrient] ne "MY" || [$east getOrient] ne "R0" } {
    utl::error FLW 942 "History macros [$west getName] and [$east getName] do not face each other."
  }
  lappend centres [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]
}
if { [llength $centres] < 2 } {
  utl::error FLW 943 "Found [llength $centres] history pin channels, expected at least 2."
}
set channel_pitch [expr {[lindex $centres 1] - [lindex $centres 0]}]
set default_pitch [expr {round($::env(IQC_M5_PITCH) * $dbu)}]
set est_pitch [expr {round(double($channel_pitch) / round(double($channel_pitch) / $default_pitch))}]
set pair_half [expr {round(($::env(IQC_M5_WIDTH) + $::env(IQC_M5_SPACING)) * $dbu / 2)}]
set region_x0 [[lindex [[$block findRegion PD_EST] getBoundaries] 0] xMin]
set est_offset [expr {([lindex $centres 0] - $region_x0 - $pair_half) % $est_pitch}]
foreach centre $centres {
  set error [expr {abs(($centre - $region_x0 - $pair_half - $est_offset) % $est_pitch)}]
  set error [expr {min($error, $est_pitch - $error)}]
  if { $error > $dbu / 10 } {
    utl::error FLW 944 "No M5 strap pair near the channel centre at [expr {double($centre) / $dbu}] um."
  }
}
set m5_pitch(aon_grid) $::env(IQC_M5_PITCH)
set m5_offset(aon_grid) $::env(IQC_M5_OFFSET)
set m5_pitch(est_grid) [expr {double($est_pitch) / $dbu}]
set m5_offset(est_grid) [expr {double($est_offset) / $dbu}]
utl::info FLW 945 "Region M5 straps: pitch $m5_pitch(est_grid) um, offset $m5_offset(est_grid) um,\
  one pair in the middle of each of [llength $centres] pin channels."

# STANDARD CELL GRIDS
# The same straps in both domains, but for the region's M5 pitch and offset.
# M7 straps take 2 of every 10.8 um, so most M7 tracks stay free for signals.
# M8 and M9 carry power only, and their pitch puts a strap of each net under
# every 16 um bump pad.

foreach {grid domain} {aon_grid CORE est_grid PD_EST} {
  define_pdn_grid -name $grid -voltage_domains $domain
  add_pdn_stripe -grid $grid -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid $grid -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid $grid -layer M5 -width $::env(IQC_M5_WIDTH) \
    -spacing $::env(IQC_M5_SPACING) -pitch $m5_pitch($grid) -offset $m5_offset($grid)
  add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 1.0
  add_pdn_stripe -grid $grid -layer M8 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 1.0
  add_pdn_stripe -grid $grid -layer M9 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 1.0

  # V6 and V8 cuts at the default pitch break the deck's via spacing.
  add_pdn_connect -grid $grid -layers {M1 M2}
  add_pdn_connect -grid $grid -layers {M2 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid $grid -layers {M7 M8}
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
}

# MACRO GRIDS
# The SRAM supply pins run across each macro on M4. The region's M5 straps
# cross every macro at least once, and the macro grid puts the M4 to M5 vias
# where they cross.

define_pdn_grid -name sram_grid -macro -voltage_domains PD_EST -orient {R0 MY} \
  -cells {fakeram7_256x32 fakeregfile_128x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram_grid -layers {M4 M5}
