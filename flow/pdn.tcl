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

# STANDARD CELL GRIDS
# The same straps in both domains. M7 straps take 2 of every 10.8 um, so most
# M7 tracks stay free for signals. M8 and M9 carry power only, so their straps
# are packed at the layers' wide-metal spacing (1.0 um), which puts two or
# three straps of each net under every 16 um bump pad. At a 10.8 um pitch the
# region's rails dropped 5.1% (VDD_EST) and 4.1% (VSS) at the history SRAMs,
# most of it across M8 from the nearest bumps.

foreach {grid domain} {aon_grid CORE est_grid PD_EST} {
  define_pdn_grid -name $grid -voltage_domains $domain
  add_pdn_stripe -grid $grid -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid $grid -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid $grid -layer M5 -width $::env(IQC_M5_WIDTH) \
    -spacing $::env(IQC_M5_SPACING) -pitch $::env(IQC_M5_PITCH) -offset $::env(IQC_M5_OFFSET)
  add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 1.0
  add_pdn_stripe -grid $grid -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0
  add_pdn_stripe -grid $grid -layer M9 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0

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
# where they cross. flow/macro_straps.tcl adds more straps over the macros
# once the grid is built.

define_pdn_grid -name sram_grid -macro -voltage_domains PD_EST -orient {R0 MY} \
  -cells {fakeram7_256x32 fakeregfile_128x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram_grid -layers {M4 M5}
