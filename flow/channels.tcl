set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo $::env(IQC_MACRO_HALO)

# SOFT BLOCKAGES OVER THE MACRO CHANNELS
# Global placement leaves the channel rows to hold and repair buffers. The
# channels are those of the floorplan plan, less the macros' halos.

set plan_file [open $::env(RESULTS_DIR)/iqc_floorplan.json]
set plan [read $plan_file]
close $plan_file

set channels 0
foreach {-> lx ly ux uy} [regexp -all -inline \
    {"kind": "channel", "box": \[([0-9.]+), ([0-9.]+), ([0-9.]+), ([0-9.]+)\]} $plan] {
  set blockage [odb::dbBlockage_create $block [expr {round(($lx + $halo) * $dbu)}] \
    [expr {round($ly * $dbu)}] [expr {round(($ux - $halo) * $dbu)}] [expr {round($uy * $dbu)}]]
  $blockage setSoft
  incr channels
}
if { $channels != 4 } {
  utl::error FLW 970 "Expected 4 macro channels in the plan, found $channels."
}
utl::info FLW 971 "Soft blockages over $channels macro channels."
