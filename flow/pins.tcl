set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set height [expr {double([[$block getDieArea] yMax]) / $dbu}]

# SLICES FROM THE PLAN

set plan_file [open $::env(RESULTS_DIR)/iqc_floorplan.json]
set plan [read $plan_file]
close $plan_file
foreach slice {corr0 corr1 boundary} {
  set pattern [format {"name": "%s",[^\]]*"box": \[([0-9.]+), [0-9.]+, ([0-9.]+),} $slice]
  if { ![regexp $pattern $plan -> x0 x1] } {
    utl::error FLW 920 "Slice $slice is missing from the floorplan plan."
  }
  set slice_x0($slice) $x0
  set slice_x1($slice) $x1
}

# PINS BY NAME
# Buses are ordered from the most significant bit, so that I[15] comes first.

proc pins_matching { block pattern } {
  set names {}
  foreach bterm [$block getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  if { ![llength $names] } {
    utl::error FLW 921 "No port matches $pattern."
  }
  return [lsort -command compare_bits $names]
}

proc compare_bits { a b } {
  set a_bit [expr {[regexp {\[(\d+)\]$} $a -> bit] ? $bit : 1000}]
  set b_bit [expr {[regexp {\[(\d+)\]$} $b -> bit] ? $bit : 1000}]
  if { [regsub {\[\d+\]$} $a {} a_base] && [regsub {\[\d+\]$} $b {} b_base] && $a_base eq $b_base } {
    return [expr {$b_bit - $a_bit}]
  }
  return [string compare $a $b]
}

# Spreads pins evenly over a span of an edge, each on a track of the layer.
proc place_row { block names layer edge from to } {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set layer_obj [[$block getTech] findLayer $layer]
  set pin_width [expr {double([$layer_obj getWidth]) / $dbu}]
  set pin_length 0.192
  set grid [$block findTrackGrid $layer_obj]
  set tracks [expr {$edge eq "W" ? [$grid getGridY] : [$grid getGridX]}]
  set pitch [expr {double([lindex $tracks 1] - [lindex $tracks 0]) / $dbu}]
  set step [expr {max($pitch, floor(($to - $from) / [llength $names] / $pitch) * $pitch)}]
  set position [expr {($from + $to - $step * ([llength $names] - 1)) / 2}]
  foreach name $names {
    set track [expr {round(($position * $dbu - [lindex $tracks 0]) / ($pitch * $dbu))}]
    set on_track [expr {double([lindex $tracks $track]) / $dbu}]
    switch $edge {
      N {
        set location [list $on_track [expr {double([$die yMax]) / $dbu - $pin_length / 2}]]
        set size [list $pin_width $pin_length]
      }
      S {
        set location [list $on_track [expr {$pin_length / 2}]]
        set size [list $pin_width $pin_length]
      }
      W {
        set location [list [expr {$pin_length / 2}] $on_track]
        set size [list $pin_length $pin_width]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# NORTH: TX INPUTS OVER THEIR CORRECTOR

foreach chain {0 1} {
  set names [concat [pins_matching $block tx${chain}_in_stb] [pins_matching $block tx${chain}_in_iq*]]
  place_row $block $names M5 N $slice_x0(corr$chain) $slice_x1(corr$chain)
}

# SOUTH: TX OUTPUTS UNDER THEIR CORRECTOR, LOOPBACK AT THE CLAMP BAND
# The loopback needs more room than the clamp band is wide, so its pins
# spread over the band's centre and into the corrector 1 slice.

foreach chain {0 1} {
  set names [concat [pins_matching $block tx${chain}_out_stb] [pins_matching $block tx${chain}_out_iq*]]
  place_row $block $names M5 S $slice_x0(corr$chain) $slice_x1(corr$chain)
}
set names [concat [pins_matching $block lb_chain] [pins_matching $block lb_stb] \
  [pins_matching $block lb_iq*]]
set centre [expr {($slice_x0(boundary) + $slice_x1(boundary)) / 2}]
set half [expr {max(($slice_x1(boundary) - $slice_x0(boundary)) / 2, [llength $names] * 0.096 / 2)}]
place_row $block $names M5 S [expr {$centre - $half}] [expr {min($centre + $half, $slice_x1(boundary))}]

# WEST: TEST, CLOCKS AND RESETS, RING AND HANDSHAKE
# South to north. Clocks and resets sit at mid-height, where the clk_core
# trunk starts towards the domain boundary.

set test [concat [pins_matching $block scan_out*] [pins_matching $block scan_in*] \
  [pins_matching $block test_mode] [pins_matching $block scan_en]]
set clocks [concat [pins_matching $block rst_ring_n] [pins_matching $block clk_ring] \
  [pins_matching $block clk_core] [pins_matching $block rst_core_n]]
set ring [concat [pins_matching $block pwr_ack] [pins_matching $block pwr_req] \
  [pins_matching $block ring_out_valid] [pins_matching $block ring_out_data*] \
  [pins_matching $block ring_in_valid] [pins_matching $block ring_in_data*]]
place_row $block [concat $test $clocks $ring] M4 W 0 $height

set unplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] } {
  utl::error FLW 922 "Ports without a place in the pin plan: $unplaced"
}
