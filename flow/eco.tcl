# Setup repair on the routed database, by swaps between Vt flavours of the
# same cell, which keep footprint, pins and wires. The resizer's own repair
# is not used here. With global_route -start_incremental open it stopped on
# run15 with RSZ-0074, and the nets it touched were then timed from global
# routes that a database read from disk does not hold (one size step read
# the worst slack 740 ps worse). Without it, the router's callback crashed
# in swapMaster (signal 11 in GlobalRouter::addDirtyNet). Hold buffers need
# new routes and are made by eco_hold.tcl, in a session of its own; hold
# misses that a swap on the capture clock mends are mended here.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(IQC_SDC_FILE)

# EXTRACTED PARASITICS
# flow/extract.tcl wrote them in a session of its own, because extraction
# drops the router's patches from the database in memory. Each corner reads
# the SPEF by name, since a single read left the fast corner's hold several
# ps off sign-off's.
set spef $::env(RESULTS_DIR)/5_4_eco_before.spef
if { ![file exists $spef] || [file size $spef] == 0 } {
  error "no parasitics in $spef"
}
foreach corner { slow fast } {
  read_spef -corner $corner $spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

# FLAVOUR SWAPS
# The worst failing endpoint is taken first. On its worst path, a
# combinational cell that has a faster flavour (R to L to SL, never a cell
# that DONT_USE_CELLS bars) is swapped, RVT cells first. The swap is kept
# if the total negative slack improves, the worst slack gets no more than
# 0.5 ps worse and the worst hold slack stays above the hold margin or no
# lower than before; otherwise it is undone and the cell is not tried
# again. Cells on clock nets, flops and clock gates keep their flavour. SLVT
# cells stay under IQC_ECO_SLVT_LIMIT percent of the cells.
proc barred { name } {
  foreach pattern $::env(DONT_USE_CELLS) {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

proc faster_flavour { master } {
  set name [$master getName]
  if { [regexp {^(DFF|SDF|DHL|DLL|ICG|TAP|FILL|DECAP)} $name]
       || ![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> cell vt] } {
    return NULL
  }
  set other "${cell}_ASAP7_75t_[dict get {R L L SL} $vt]"
  set faster [[ord::get_db] findMaster $other]
  if { $faster eq "NULL" || [barred $other] || [$faster getWidth] != [$master getWidth] } {
    return NULL
  }
  return $faster
}

proc on_clock_net { inst } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
      return 1
    }
  }
  return 0
}

# Cells of the worst path to an endpoint with a faster flavour, RVT first
proc path_cells { block endpoint tried } {
  set path_end [lindex [find_timing_paths -path_delay max -to $endpoint -group_path_count 1] 0]
  set regular {}
  set low {}
  foreach pin [[$path_end path] pins] {
    set iterm [$block findITerm [get_full_name $pin]]
    if { $iterm eq "NULL" || ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [dict exists $tried [$inst getName]] || [on_clock_net $inst]
         || [faster_flavour [$inst getMaster]] eq "NULL" } {
      continue
    }
    if { [string match *_R [[$inst getMaster] getName]] } {
      lappend regular $inst
    } else {
      lappend low $inst
    }
  }
  return [concat $regular $low]
}

proc slvt_count { block } {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if { [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
      continue
    }
    incr cells
    if { [string match *_ASAP7_75t_SL $name] } {
      incr slvt
    }
  }
  return [list $slvt $cells]
}

lassign [slvt_count $block] slvt cells
set margin $::env(IQC_ECO_SETUP_MARGIN)
set hold_margin $::env(IQC_ECO_HOLD_MARGIN)
set tried [dict create]
set set_aside [dict create]
set kept 0
set undone 0
for { set step 0 } { $step < $::env(IQC_ECO_ITERATIONS) } { incr step } {
  set endpoint ""
  foreach path_end [find_timing_paths -path_delay max -slack_max $margin -sort_by_slack \
                      -group_path_count 1000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path_end endpoint]]
    if { ![dict exists $set_aside $name] } {
      set endpoint $name
      break
    }
  }
  if { $endpoint eq "" } {
    break
  }
  set candidates [path_cells $block $endpoint $tried]
  if { [llength $candidates] == 0 } {
    dict set set_aside $endpoint 1
    utl::info FLW 984 "ECO: no cell left to swap on the path to $endpoint."
    continue
  }
  set inst [lindex $candidates 0]
  set master [$inst getMaster]
  set faster [faster_flavour $master]
  if { [string match *_SL [$faster getName]] && 100.0 * ($slvt + 1) / $cells > $::env(IQC_ECO_SLVT_LIMIT) } {
    dict set tried [$inst getName] 1
    continue
  }
  set worst [sta::worst_slack -max]
  set total [sta::total_negative_slack -max]
  set hold [sta::worst_slack -min]
  $inst swapMaster $faster
  set new_worst [sta::worst_slack -max]
  set new_total [sta::total_negative_slack -max]
  set new_hold [sta::worst_slack -min]
  dict set tried [$inst getName] 1
  if { $new_total <= $total || $new_worst < $worst - 0.5
       || ($new_hold < $hold_margin && $new_hold < $hold) } {
    $inst swapMaster $master
    if { abs([sta::worst_slack -max] - $worst) > 0.01 } {
      error "undoing the swap of [$inst getName] did not restore the worst slack"
    }
    incr undone
    continue
  }
  if { [string match *_SL [$faster getName]] } {
    incr slvt
  }
  incr kept
  utl::info FLW 985 "ECO: [$inst getName] [$master getName] to [$faster getName], worst\
    [format %.1f $new_worst] ps, total [format %.1f $new_total] ps."
}
utl::info FLW 986 "ECO: $kept swaps kept, $undone undone, [dict size $set_aside] endpoints\
  without a swap left, SLVT [format %.1f [expr { 100.0 * $slvt / $cells }]]% of $cells cells."

# HOLD SWAPS ON THE CAPTURE CLOCK
# A hold path whose data cells are all RVT already, such as a scan shift path
# of a flop and one hold buffer, cannot be slowed by a swap, and new hold
# buffers need new routes (eco_hold.tcl). Its capture clock can be made
# earlier instead: a clock buffer, inverter or gate on the capture clock path
# that the launch clock path does not share takes its faster flavour, the
# one nearest the endpoint first. In run29 u_est/u_qr/update_x[302]_reg/SI
# missed hold by 0.8 ps at FF behind u_est/u_qr/_1390_ (ICGx1, RVT). A swap
# is kept if the endpoint's hold slack improves, the worst hold slack does
# not fall, the worst setup slack stays above the setup margin or no lower
# than before, and the total negative setup slack does not grow; otherwise
# it is undone and the cell is not tried again.
proc faster_clock_flavour { master } {
  set name [$master getName]
  if { ![regexp {^(BUF|INV|ICG)} $name] || ![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> cell vt] } {
    return NULL
  }
  set other "${cell}_ASAP7_75t_[dict get {R L L SL} $vt]"
  set faster [[ord::get_db] findMaster $other]
  if { $faster eq "NULL" || [barred $other] || [$faster getWidth] != [$master getWidth] } {
    return NULL
  }
  return $faster
}

proc capture_clock_cells { endpoint tried } {
  set path_end [lindex [find_timing_paths -path_delay min -to $endpoint -group_path_count 1] 0]
  set launch [dict create]
  foreach pin [[$path_end path] pins] {
    dict set launch [get_full_name $pin] 1
  }
  set cells {}
  foreach pin [[$path_end target_clk_path] pins] {
    if { [dict exists $launch [get_full_name $pin]] } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" || $iterm eq "" || ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [dict exists $tried [$inst getName]] || [faster_clock_flavour [$inst getMaster]] eq "NULL" } {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

set hold_kept 0
set hold_undone 0
set hold_aside [dict create]
set hold_tried [dict create]
for { set step 0 } { $step < $::env(IQC_ECO_ITERATIONS) } { incr step } {
  set endpoint ""
  set endpoint_slack 0
  foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -sort_by_slack \
                      -group_path_count 1000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path_end endpoint]]
    if { ![dict exists $hold_aside $name] } {
      set endpoint $name
      set endpoint_slack [get_property $path_end slack]
      break
    }
  }
  if { $endpoint eq "" } {
    break
  }
  set candidates [capture_clock_cells $endpoint $hold_tried]
  if { [llength $candidates] == 0 } {
    dict set hold_aside $endpoint 1
    utl::info FLW 987 "ECO hold: no clock cell left to swap for $endpoint\
      ([format %.1f $endpoint_slack] ps)."
    continue
  }
  set inst [lindex $candidates 0]
  set master [$inst getMaster]
  set faster [faster_clock_flavour $master]
  dict set hold_tried [$inst getName] 1
  if { [string match *_SL [$faster getName]] && 100.0 * ($slvt + 1) / $cells > $::env(IQC_ECO_SLVT_LIMIT) } {
    continue
  }
  set worst [sta::worst_slack -max]
  set total [sta::total_negative_slack -max]
  set hold [sta::worst_slack -min]
  $inst swapMaster $faster
  set new_worst [sta::worst_slack -max]
  set new_total [sta::total_negative_slack -max]
  set new_hold [sta::worst_slack -min]
  set new_endpoint [get_property [get_pins $endpoint] slack_min]
  if { $new_endpoint <= $endpoint_slack || $new_hold < $hold || $new_total < $total
       || ($new_worst < $margin && $new_worst < $worst) } {
    $inst swapMaster $master
    if { abs([sta::worst_slack -min] - $hold) > 0.01 } {
      error "undoing the swap of [$inst getName] did not restore the worst hold slack"
    }
    incr hold_undone
    continue
  }
  if { [string match *_SL [$faster getName]] } {
    incr slvt
  }
  incr hold_kept
  utl::info FLW 988 "ECO hold: [$inst getName] [$master getName] to [$faster getName] for\
    $endpoint, [format %.1f $endpoint_slack] to [format %.1f $new_endpoint] ps; worst hold\
    [format %.1f $new_hold] ps, worst setup [format %.1f $new_worst] ps."
}
utl::info FLW 989 "ECO hold: $hold_kept clock cell swaps kept, $hold_undone undone,\
  [dict size $hold_aside] endpoints under the margin without a swap left."

report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# The wires are those of the routed database, so its SPEF still holds for
# the hold repair that follows (eco_hold.tcl).
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
