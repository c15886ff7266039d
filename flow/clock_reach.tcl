set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FAR CLOCK SINKS
# The tree builder can hang a register on a leaf cluster far from it: in
# run15 and run18 u_est/u_ctrl/upd_chain_reg stood about 75 um from the leaf
# buffer of its clock gate's other registers, and its clock pin had 77.4 and
# 66.6 ps of slew at TT against 60 ps. A register or clock gate farther than
# IQC_CTS_REACH_UM from the buffer that drives it gets a buffer of its own
# beside it, shared with the other sinks of that net near it. Macros are
# left out: their pins hang on buffers of their own.
#
# SINKS BEYOND A MACRO
# A sink that is near its leaf buffer can still be cut off from it by an
# SRAM: in run28 four leaves of u_rot1's gated clocks had their BUFx24 east of
# the R store macro and 12 of their 16 flops west of it, within the reach,
# and the router took the leaf wires round the macro; 43 clock pins saw
# 109.5 ps of slew at TT against 60 ps. A sink with a macro between it and
# its driver counts as far too, and shares its new buffer only with sinks of
# the net near it that the macro cuts off as well.
set reach [expr {round($::env(IQC_CTS_REACH_UM) * $dbu)}]
set leaf_buffer [[ord::get_db] findMaster [lindex $::env(IQC_CTS_BUFFERS) 0]]

proc sink_place { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set ::reach_macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend ::reach_macros [$inst getBBox]
  }
}

# A macro stands between two points when its span in one axis lies between
# theirs and one of the points lies within its span in the other axis.
proc beyond_macro { xd yd xl yl } {
  foreach box $::reach_macros {
    if { [$box xMin] > min($xd, $xl) && [$box xMax] < max($xd, $xl)
         && (($yd >= [$box yMin] && $yd <= [$box yMax]) || ($yl >= [$box yMin] && $yl <= [$box yMax])) } {
      return 1
    }
    if { [$box yMin] > min($yd, $yl) && [$box yMax] < max($yd, $yl)
         && (($xd >= [$box xMin] && $xd <= [$box xMax]) || ($xl >= [$box xMin] && $xl <= [$box xMax])) } {
      return 1
    }
  }
  return 0
}

set far_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  lassign [sink_place $driver] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] || [[$inst getMaster] isBlock]
         || ![regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]] } {
      continue
    }
    lassign [sink_place $iterm] x y
    if { abs($x - $driver_x) + abs($y - $driver_y) > $reach
         || [beyond_macro $driver_x $driver_y $x $y] } {
      lappend far $iterm
    }
  }
  if { [llength $far] > 0 } {
    lappend far_nets [list $net $driver $far]
  }
}

set added 0
foreach entry $far_nets {
  lassign $entry net driver far
  lassign [sink_place $driver] driver_x driver_y
  while { [llength $far] > 0 } {
    set first [lindex $far 0]
    lassign [sink_place $first] first_x first_y
    set cut_off [beyond_macro $driver_x $driver_y $first_x $first_y]
    set group {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock] } {
        continue
      }
      lassign [sink_place $iterm] x y
      if { abs($x - $first_x) + abs($y - $first_y) <= $reach / 2
           && (!$cut_off || [beyond_macro $driver_x $driver_y $x $y]) } {
        lappend group $iterm
      }
    }

    set name "clkbuf_reach_$added"
    set buffer [odb::dbInst_create $block $leaf_buffer $name]
    set new_net [odb::dbNet_create $block "clknet_reach_$added"]
    $new_net setSigType CLOCK
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $new_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    $buffer setLocation $first_x $first_y
    $buffer setPlacementStatus PLACED
    utl::info FLW 1010 "$name drives [llength $group] sinks of [$net getName] beside\
      [[$first getInst] getName][expr {$cut_off ? { (beyond a macro)} : {}}]."
    incr added

    set left {}
    foreach iterm $far {
      if { $iterm ni $group } {
        lappend left $iterm
      }
    }
    set far $left
  }
}
utl::info FLW 1011 "Far clock sinks: $added buffers added."
