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

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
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

# TRUNK TRIM
# The tree builder balanced the register tree against the gated branch with
# a chain of single-fanout delay buffers on the always-on trunk. Once the
# root wire is repeated the estimator branch arrives earlier, and the gate
# cannot move later than its leaf. Buffers of that chain, on no path to the
# gate, are then taken out one at a time while the larger of the two
# corners' branch differences shrinks.
proc upstream_buffers { net } {
  set buffers {}
  while { 1 } {
    set driver [driver_of $net]
    if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      return $buffers
    }
    lappend buffers [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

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

lassign [report_means "After the tap"] d_slow d_fast
set gate_path {}
foreach inst [upstream_buffers [[$gate findITerm CLK] getNet]] {
  lappend gate_path [$inst getName]
}
# The trunk is what every always-on register's path shares.
set common ""
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if { [string match u_est/* $name] } {
    continue
  }
  set path {}
  foreach inst [upstream_buffers [[sta::sta_to_db_pin $pin] getNet]] {
    lappend path [$inst getName]
  }
  if { $common eq "" } {
    set common $path
  } else {
    set common [lmap buffer $common { expr { $buffer in $path ? $buffer : [continue] } }]
  }
}
set chain {}
foreach name $common {
  set inst [$block findInst $name]
  set out [[$inst findITerm Y] getNet]
  if { [llength [$out getITerms]] == 2 && $name ni $gate_path } {
    lappend chain $inst
  }
}
# Each buffer's own delay at each corner (late at SS, early at FF) is about
# what its removal takes off the always-on arrivals; the slew that the next
# buffer then sees changes that, so one buffer goes at a time and the means
# are measured again before the next.
set removed 0
while { 1 } {
  set pick ""
  foreach buffer $chain {
    set name [$buffer getName]
    set ds [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
    set df [expr {[get_property [get_pins $name/Y] arrival_min_rise] - [get_property [get_pins $name/A] arrival_min_rise]}]
    if { max(abs($d_slow + $ds), abs($d_fast + $df)) < max(abs($d_slow), abs($d_fast)) } {
      set pick $buffer
      break
    }
  }
  if { $pick eq "" } {
    break
  }
  set name [$pick getName]
  set chain [lsearch -all -inline -not -exact $chain $pick]
  remove_buffer $block $pick
  estimate_parasitics -placement
  lassign [report_means "Without $name"] new_slow new_fast
  incr removed
  if { max(abs($new_slow), abs($new_fast)) >= max(abs($d_slow), abs($d_fast)) } {
    utl::warn FLW 986 "Removing $name made the balance no better; the trim stops."
    set d_slow $new_slow
    set d_fast $new_fast
    break
  }
  set d_slow $new_slow
  set d_fast $new_fast
}
utl::info FLW 985 [format "Trunk trim: %d delay buffers removed; estimator minus always-on\
  %.1f ps at SS, %.1f ps at FF." $removed $d_slow $d_fast]
