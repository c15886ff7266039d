# BRANCH BALANCE
# The estimator's branch starts at its clock gate, which the tree builder
# hangs on a leaf of the always-on tree, and its own tree is deeper than the
# always-on one. The gate is moved up the always-on tree to the buffer output
# that brings the two branches' mean latencies closest, at the slow corner.
# The clock port's own net is left out, because a wire from it to the
# boundary would slow the root buffer's input.

set block [ord::get_db_block]
set gate [$block findInst $::env(IQC_EST_CLOCK_GATE)]
if { $gate eq "NULL" } {
  utl::error FLW 974 "Estimator clock gate $::env(IQC_EST_CLOCK_GATE) is missing."
}

# Late arrivals are the slow corner's, early ones the fast corner's.
proc branch_means { { property arrival_max_rise } } {
  set aon {}
  set est {}
  foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    set arrival [get_property $pin $property]
    if { [string match u_est/* [get_full_name $pin]] } {
      lappend est $arrival
    } else {
      lappend aon $arrival
    }
  }
  return [list [expr {[tcl::mathop::+ {*}$aon] / [llength $aon]}] \
    [expr {[tcl::mathop::+ {*}$est] / [llength $est]}]]
}

proc report_means { message } {
  lassign [branch_means arrival_max_rise] aon_slow est_slow
  lassign [branch_means arrival_min_rise] aon_fast est_fast
  utl::info FLW 977 [format "%s: always-on %.1f ps, estimator %.1f ps at SS (late);\
    always-on %.1f ps, estimator %.1f ps at FF (early)." $message $aon_slow $est_slow \
    $aon_fast $est_fast]
  return [list [expr {$est_slow - $aon_slow}] [expr {$est_fast - $aon_fast}]]
}

# ESTIMATOR ROOT WIRE
# The gate stands at the domain boundary and the estimator tree's root
# buffers near the middle of its sinks, 140 to 165 um east. In run15 that
# single wire took 152 ps at FF (late arrival, placement parasitics), and in
# run13 its far end saw 408 to 417 ps of slew at SS after global routing,
# against the 320 ps limit. The wire is cut into pieces of at most
# IQC_CTS_REPEAT_UM by repeaters, whose delay scales with the corner as the
# trunk's buffers do. They stand in the region and join PD_EST (region.tcl).
proc repeat_gate_output { block gate } {
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  set box [$gate getBBox]
  set gx [expr {([$box xMin] + [$box xMax]) / 2}]
  set gy [expr {([$box yMin] + [$box yMax]) / 2}]
  set loads {}
  set sx 0
  set sy 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      set lbox [[$iterm getInst] getBBox]
      lappend loads $iterm
      set sx [expr {$sx + ([$lbox xMin] + [$lbox xMax]) / 2}]
      set sy [expr {$sy + ([$lbox yMin] + [$lbox yMax]) / 2}]
    }
  }
  if { [llength $loads] == 0 } {
    utl::error FLW 978 "The estimator clock gate drives nothing."
  }
  set lx [expr {$sx / [llength $loads]}]
  set ly [expr {$sy / [llength $loads]}]
  set dbu [$block getDbUnitsPerMicron]
  set length [expr {double(abs($lx - $gx) + abs($ly - $gy)) / $dbu}]
  set pieces [expr {int(ceil($length / $::env(IQC_CTS_REPEAT_UM)))}]
  if { $pieces < 2 } {
    utl::info FLW 979 [format "Estimator root wire %.1f um, not repeated." $length]
    return
  }
  set master [[ord::get_db] findMaster $::env(IQC_CTS_REPEATER)]
  set driven $net
  foreach iterm $loads {
    $iterm disconnect
  }
  for { set i 1 } { $i < $pieces } { incr i } {
    set repeater [odb::dbInst_create $block $master "clkbuf_est_root_$i"]
    set out [odb::dbNet_create $block "clknet_est_root_$i"]
    $out setSigType CLOCK
    [$repeater findITerm A] connect $driven
    [$repeater findITerm Y] connect $out
    set x [expr {round($gx + ($lx - $gx) * double($i) / $pieces)}]
    set y [expr {round($gy + ($ly - $gy) * double($i) / $pieces)}]
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    set driven $out
  }
  foreach iterm $loads {
    $iterm connect $driven
  }
  utl::info FLW 984 [format "Estimator root wire %.1f um cut by %d repeaters." $length \
    [expr {$pieces - 1}]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_means "Branch means as built"
repeat_gate_output $block $gate
source [file join [file dirname [info script]] region.tcl]
estimate_parasitics -placement
lassign [branch_means] aon_mean est_mean
set difference [expr {$est_mean - $aon_mean}]
utl::info FLW 975 [format "Branch means before balance: always-on %.1f ps, estimator %.1f ps." \
  $aon_mean $est_mean]

# Taps: every buffer output from the gate's clock net up to the root buffer.
set gate_clock [$gate findITerm CLK]
set current [$gate_clock getNet]
set current_arrival [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]
set best $current
set best_residual $difference
set net $current
while { 1 } {
  set driver NULL
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    break
  }
  set arrival [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]
  set residual [expr {$difference - ($current_arrival - $arrival)}]
  if { abs($residual) < abs($best_residual) } {
    set best $net
    set best_residual $residual
  }
  set net [[[$driver getInst] findITerm A] getNet]
}

if { $best ne $current } {
  $gate_clock disconnect
  $gate_clock connect $best
  estimate_parasitics -placement
  lassign [branch_means] aon_mean est_mean
}
utl::info FLW 976 [format "Estimator clock gate on %s; branch means always-on %.1f ps,\
  estimator %.1f ps (expected difference %.1f ps)." [$best getName] $aon_mean $est_mean \
  $best_residual]

# ESTIMATOR DELAY
# The repeaters make the estimator branch earlier, and the gate cannot move
# later than its leaf. The always-on side offers no common trunk to shorten:
# its gated registers hang on the top tree through their own delay chain,
# the others on the register tree through another, so taking buffers off
# one chain skews the always-on registers against each other (an earlier
# trim did that, and hold at FF fell from -119 to -158 ps before repair).
# Instead, while the estimator arrives earlier at both corners, one more
# repeater goes in at the head of the root wire, and the means are measured
# again. A buffer that makes the larger of the two differences no smaller
# is taken out again, and the insertion stops.
proc remove_buffer { block buffer } {
  set in [[$buffer findITerm A] getNet]
  set out [[$buffer findITerm Y] getNet]
  foreach iterm [$out getITerms] {
    if { [$iterm getInst] ne $buffer } {
      $iterm disconnect
      $iterm connect $in
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $out
}

proc insert_after_gate { block gate index } {
  set net [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  set master [[ord::get_db] findMaster $::env(IQC_CTS_REPEATER)]
  set buffer [odb::dbInst_create $block $master "clkbuf_est_delay_$index"]
  set out [odb::dbNet_create $block "clknet_est_delay_$index"]
  $out setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  # Beside the first load, which is inside the region.
  set box [[[lindex $loads 0] getInst] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

lassign [report_means "After the tap"] d_slow d_fast
set added 0
while { $d_slow < 0 && $d_fast < 0 && $added < $::env(IQC_CTS_MAX_DELAY_BUFFERS) } {
  set buffer [insert_after_gate $block $gate $added]
  source [file join [file dirname [info script]] region.tcl]
  estimate_parasitics -placement
  lassign [report_means "With [$buffer getName]"] new_slow new_fast
  if { max(abs($new_slow), abs($new_fast)) >= max(abs($d_slow), abs($d_fast)) } {
    remove_buffer $block $buffer
    estimate_parasitics -placement
    break
  }
  set d_slow $new_slow
  set d_fast $new_fast
  incr added
}
utl::info FLW 985 [format "Estimator delay: %d buffers added; estimator minus always-on\
  %.1f ps at SS, %.1f ps at FF." $added $d_slow $d_fast]
