set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [[ord::get_db] getLibs] 0] findSite $::env(PLACE_SITE)]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set utilization $::env(IQC_UTILIZATION)
set aspect $::env(IQC_ASPECT)
set gap $::env(IQC_DOMAIN_GAP)
set halo $::env(IQC_MACRO_HALO)
set margin $::env(IQC_CORE_MARGIN)

proc snap { value grid } {
  return [expr {round(ceil($value / $grid - 1e-6)) * $grid}]
}

proc area_um2 { master } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc place_at { inst x y orient } {
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# SLICES
# West to east. Cells are assigned by instance path, first match within their
# domain; the last slice of each domain takes the cells that no pattern names.

set slices {
  ctrl     PD_AON {u_ring/* u_cfg/* u_pwr/* u_rst* u_sync*}
  corr0    PD_AON {u_corr0/*}
  corr1    PD_AON {u_corr1/*}
  boundary PD_AON {*}
  hist     PD_EST {u_est/u_hist*/* u_est/u_align/* u_est/u_lb/* u_est/u_ctrl/*}
  array    PD_EST {u_est/u_qr/*}
  backsub  PD_EST {*}
}

proc slice_of { slices name } {
  set domain [expr {[string match u_est/* $name] ? "PD_EST" : "PD_AON"}]
  foreach {slice slice_domain patterns} $slices {
    if { $slice_domain ne $domain } {
      continue
    }
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        return $slice
      }
    }
  }
}

# SCAN-INSERTED CELL AREA
# Each plain flop that has a scan twin is counted at the twin's area, because
# scan.tcl swaps it right after this step.

set scan_added 0.0
set flop_count 0
foreach {slice domain patterns} $slices {
  set cell_area($slice) 0.0
  set cell_count($slice) 0
}
set history_macros {}
set regfile_macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if { [$master isBlock] } {
    switch -glob [$master getName]/$name {
      fakeram7_256x32/u_est/u_hist* { lappend history_macros $inst }
      fakeregfile_128x64/u_est/u_qr/u_rstore/* { lappend regfile_macros $inst }
      default { utl::error FLW 901 "Macro $name ([$master getName]) has no place in the floorplan." }
    }
    continue
  }
  set area [area_um2 $master]
  if { [regsub {^DFF([HL])QN(x[123])_} [$master getName] {SDF\1\2_} twin_name] } {
    set twin [[ord::get_db] findMaster $twin_name]
    set scan_added [expr {$scan_added + [area_um2 $twin] - $area}]
    set area [area_um2 $twin]
    incr flop_count
  }
  set slice [slice_of $slices $name]
  set cell_area($slice) [expr {$cell_area($slice) + $area}]
  incr cell_count($slice)
}
if { [llength $history_macros] != 8 || [llength $regfile_macros] != 1 } {
  utl::error FLW 902 "Expected 8 history macros and 1 R store macro,\
    found [llength $history_macros] and [llength $regfile_macros]."
}
set history_macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  $history_macros]

set cell_total 0.0
foreach {slice domain patterns} $slices {
  set cell_total [expr {$cell_total + $cell_area($slice)}]
}

# FIXED AREA
# History macros stand in facing pairs along the south edge: MY on the west,
# R0 on the east, pins into a shared channel that holds about five hold buffers
# for each input pin of both macros, at the target utilization.

set ram [[lindex $history_macros 0] getMaster]
set ram_width [expr {double([$ram getWidth]) / $dbu}]
set ram_height [expr {double([$ram getHeight]) / $dbu}]
set ram_inputs 0
foreach mterm [$ram getMTerms] {
  if { [$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne "clk" } {
    incr ram_inputs
  }
}
set hold_buffer [[ord::get_db] findMaster [lindex $::env(HOLD_BUF_CELL) 0]]
set buffer_area [expr {2 * $ram_inputs * $::env(IQC_HOLD_BUFFERS_PER_PIN) * [area_um2 $hold_buffer]}]

# The channel rows are cut off from the follow-pins on either side, so an M5
# strap pair of the region's grid must land in every channel, whatever its
# position (PDN-0179 otherwise). That sets the channel width, not the buffers.
# The band allows three sites a pair for the snapping of each macro to the
# site grid.
set strap_pair [expr {2 * $::env(IQC_M5_WIDTH) + $::env(IQC_M5_SPACING)}]
set channel [snap [expr {2 * $halo + max($buffer_area / ($utilization * $ram_height),\
  $::env(IQC_M5_PITCH) + $strap_pair)}] $site_width]
set pair_width [expr {2 * $ram_width + $channel}]
set ram_band_width [expr {4 * $pair_width + 8 * $halo + 12 * $site_width}]
set ram_band_height [expr {$ram_height + $halo}]
set fixed_history [expr {$ram_band_width * $ram_band_height}]

set regfile [[lindex $regfile_macros 0] getMaster]
set regfile_width [expr {double([$regfile getWidth]) / $dbu}]
set regfile_height [expr {double([$regfile getHeight]) / $dbu}]
set fixed_regfile [expr {($regfile_width + 2 * $halo) * ($regfile_height + 2 * $halo)}]

# DIE
# 0.54 * (4 H^2 - F) = A with F = F_macros + (gap + 8 margin) * H, where the
# margin strips run along the north and south edges. Solved for H, the core
# is rounded to an even number of rows. The core spans the die's width and
# keeps one row height clear at the north and south edges, because rails on
# the die edge lose their vias (PDN-0195).
#
# Since RTL freeze the outline is fixed: IQC_DIE_SIZE gives the die that this
# solution gave for the frozen netlist, and the floorplan check then judges
# the utilization that results.

set fixed_macros [expr {$fixed_history + $fixed_regfile}]
if { [info exists ::env(IQC_DIE_SIZE)] && $::env(IQC_DIE_SIZE) ne "" } {
  lassign $::env(IQC_DIE_SIZE) width height
  set core_height [expr {$height - 2 * $margin}]
  set rows [expr {$core_height / $row_height}]
  if { abs($rows - 2 * round($rows / 2)) > 1e-6 } {
    utl::error FLW 903 "IQC_DIE_SIZE leaves a core of $rows rows, not an even number."
  }
} else {
  set demand [expr {$cell_total / $utilization + $fixed_macros}]
  set linear [expr {$gap + 2 * $aspect * $margin}]
  set height [expr {($linear + sqrt($linear * $linear + 4 * $aspect * $demand)) / (2 * $aspect)}]
  set core_height [expr {round(($height - 2 * $margin) / (2 * $row_height)) * 2 * $row_height}]
  set height [expr {$core_height + 2 * $margin}]
  set width [snap [expr {$aspect * $height}] $site_width]
}
set core_y0 $margin
set core_y1 [expr {$height - $margin}]
set fixed_total [expr {$fixed_macros + $gap * $core_height + 2 * $margin * $width}]
set utilization_planned [expr {$cell_total / ($width * $height - $fixed_total)}]

set ::env(DIE_AREA) "0 0 $width $height"
set ::env(CORE_AREA) "0 $core_y0 $width $core_y1"

# SLICE WIDTHS
# Each slice gets its cells' area over the utilization, plus the macros it
# holds. The history slice is at least as wide as its macro band. Free widths
# are then scaled so that the slices and the gap fill the die exactly. Since
# RTL freeze IQC_SLICE_EDGES gives the east edge of each slice but the last,
# as this computation placed them for the frozen netlist.

set free_total 0.0
foreach {slice domain patterns} $slices {
  set fixed_width($slice) 0.0
  set free_width($slice) [expr {$cell_area($slice) / $utilization / $core_height}]
}
set fixed_width(hist) [expr {$fixed_history / $core_height}]
set fixed_width(array) [expr {$fixed_regfile / $core_height}]
if { $fixed_width(hist) + $free_width(hist) < $ram_band_width } {
  set fixed_width(hist) [expr {$ram_band_width - $free_width(hist)}]
}
set fixed_sum $gap
foreach {slice domain patterns} $slices {
  set free_total [expr {$free_total + $free_width($slice)}]
  set fixed_sum [expr {$fixed_sum + $fixed_width($slice)}]
}
set scale [expr {($width - $fixed_sum) / $free_total}]

set fixed_edges {}
if { [info exists ::env(IQC_SLICE_EDGES)] } {
  set fixed_edges $::env(IQC_SLICE_EDGES)
}
if { [llength $fixed_edges] && [llength $fixed_edges] != [llength $slices] / 3 - 1 } {
  utl::error FLW 904 "IQC_SLICE_EDGES names [llength $fixed_edges] edges,\
    not one less than the [expr {[llength $slices] / 3}] slices."
}
set edge 0
set x 0.0
set plan_slices {}
foreach {slice domain patterns} $slices {
  if { $slice eq "hist" } {
    set gap_x0 $x
    set x [snap [expr {$x + $gap}] $site_width]
    set region_x0 $x
  }
  set x0 $x
  if { [llength $fixed_edges] } {
    set x [expr {$slice eq "backsub" ? $width : [lindex $fixed_edges $edge]}]
    incr edge
  } else {
    set x [expr {$x + $fixed_width($slice) + $scale * $free_width($slice)}]
    if { $slice eq "hist" } {
      set x [expr {max($x, $x0 + $ram_band_width)}]
    }
    set x [expr {$slice eq "backsub" ? $width : [snap $x $site_width]}]
  }
  set slice_x0($slice) $x0
  set slice_x1($slice) $x
  lappend plan_slices [format {{"name": "%s", "domain": "%s", "box": [%.3f, %.3f, %.3f, %.3f],\
 "cells": %d, "cell_area": %.2f, "patterns": ["%s"]}} $slice $domain $x0 $core_y0 $x $core_y1 \
    $cell_count($slice) $cell_area($slice) [join $patterns {", "}]]
}

# ESTIMATOR REGION
# An exclusive fence over the full height. create_voltage_domain makes its
# region and group, and initialize_floorplan then cuts the rows at its edge.

create_voltage_domain PD_EST -area [list $region_x0 $core_y0 $width $core_y1]
set region [$block findRegion PD_EST]
$region setRegionType EXCLUSIVE
set group [$block findGroup PD_EST]
set grouped 0
foreach inst [$block getInsts] {
  if { [string match u_est/* [$inst getName]] } {
    $group addInst $inst
    incr grouped
  }
}

# MACROS
# On the placement grid, R0 or MY only. The R store stands in the middle of the
# array slice, its west pins towards the boundary processor. The history
# macros stand on the first row, and tracks.tcl lays the M4 tracks through
# their pins. The R store's pins have the same offset in the macro, so its y
# lies a common multiple of the row height and the M4 pitch above the first
# row, which keeps its pins on those tracks.

set macro_plan {}
set keepouts {}
set x [snap [expr {$region_x0 + $halo}] $site_width]
foreach {west east} $history_macros {
  place_at $west $x $core_y0 MY
  set channel_x0 [expr {$x + $ram_width}]
  set east_x [snap [expr {$channel_x0 + $channel}] $site_width]
  place_at $east $east_x $core_y0 R0
  lappend keepouts [format {{"kind": "channel", "box": [%.3f, %.3f, %.3f, %.3f]}} \
    $channel_x0 $core_y0 $east_x [expr {$core_y0 + $ram_height}]]
  set x [snap [expr {$east_x + $ram_width + 2 * $halo}] $site_width]
}

set m4_pitch [expr {double([[[[ord::get_db] getTech] findLayer M4] getPitch]) / $dbu}]
set pin_grid $m4_pitch
while { abs($pin_grid / $row_height - round($pin_grid / $row_height)) > 1e-6 } {
  set pin_grid [expr {$pin_grid + $m4_pitch}]
}
set rf_x [snap [expr {($slice_x0(array) + $slice_x1(array) - $regfile_width) / 2}] $site_width]
set rf_y [expr {$core_y0 + [snap [expr {($height - $regfile_height) / 2 - $core_y0}] $pin_grid]}]
place_at [lindex $regfile_macros 0] $rf_x $rf_y R0

foreach inst [concat $history_macros $regfile_macros] {
  set box [$inst getBBox]
  set lx [expr {double([$box xMin]) / $dbu}]
  set ly [expr {double([$box yMin]) / $dbu}]
  set ux [expr {double([$box xMax]) / $dbu}]
  set uy [expr {double([$box yMax]) / $dbu}]
  lappend macro_plan [format {{"name": "%s", "master": "%s", "box": [%.3f, %.3f, %.3f, %.3f],\
 "orient": "%s"}} [string map {\\ \\\\} [$inst getName]] [[$inst getMaster] getName] \
    $lx $ly $ux $uy [$inst getOrient]]
  lappend keepouts [format {{"kind": "halo", "box": [%.3f, %.3f, %.3f, %.3f]}} \
    [expr {$lx - $halo}] [expr {max($core_y0, $ly - $halo)}] [expr {$ux + $halo}] [expr {$uy + $halo}]]
}

# KEEP-OUTS
# The domain gap is a hard blockage, so initialize_floorplan leaves it without
# rows. The channels' soft blockages come after the rows are cut, because
# initialize_floorplan would leave the channels without rows too.

odb::dbBlockage_create $block [expr {round($gap_x0 * $dbu)}] [expr {round($core_y0 * $dbu)}] \
  [expr {round($region_x0 * $dbu)}] [expr {round($core_y1 * $dbu)}]
lappend keepouts [format {{"kind": "gap", "box": [%.3f, %.3f, %.3f, %.3f]}} \
  $gap_x0 $core_y0 $region_x0 $core_y1]

# PLAN
# Printed for the floorplan notes and written for pins.tcl, the bump map and
# the floorplan check.

utl::info FLW 910 [format "Scan-inserted cell area A %.1f um2 (%d flops, +%.1f um2 for scan)" \
  $cell_total $flop_count $scan_added]
utl::info FLW 911 [format "Fixed area F %.1f um2: history band %.1f, R store %.1f, gap %.1f,\
  edge margins %.1f" $fixed_total $fixed_history $fixed_regfile [expr {$gap * $core_height}] \
  [expr {2 * $margin * $width}]]
utl::info FLW 912 [format "Die %.3f x %.3f um, utilization %.2f%%" $width $height \
  [expr {100 * $utilization_planned}]]
utl::info FLW 913 [format "Macro channel %.3f um, history band %.3f x %.3f um" \
  $channel $ram_band_width $ram_band_height]
foreach {slice domain patterns} $slices {
  utl::info FLW 914 [format "Slice %-8s %s x %7.3f to %7.3f, %6d cells, %8.1f um2" \
    $slice $domain $slice_x0($slice) $slice_x1($slice) $cell_count($slice) $cell_area($slice)]
}
utl::info FLW 915 [format "PD_EST region x %.3f to %.3f, %d instances" $region_x0 $width $grouped]

set plan [open $::env(RESULTS_DIR)/iqc_floorplan.json w]
puts $plan "{"
puts $plan [format {"utilization_target": %s, "cell_area": %.2f, "scan_area_added": %.2f,} \
  $utilization $cell_total $scan_added]
puts $plan [format {"fixed_area": %.2f, "utilization_planned": %.4f,} $fixed_total $utilization_planned]
puts $plan [format {"die": [0, 0, %.3f, %.3f], "core": [0, %.3f, %.3f, %.3f],} \
  $width $height $core_y0 $width $core_y1]
puts $plan [format {"region": [%.3f, %.3f, %.3f, %.3f],} $region_x0 $core_y0 $width $core_y1]
puts $plan [format {"halo": %s, "channel": %.3f, "site_width": %s, "row_height": %s,} \
  $halo $channel $site_width $row_height]
puts $plan "\"slices\": \[\n  [join $plan_slices ",\n  "]\n\],"
puts $plan "\"macros\": \[\n  [join $macro_plan ",\n  "]\n\],"
puts $plan "\"keepouts\": \[\n  [join $keepouts ",\n  "]\n\]"
puts $plan "}"
close $plan
