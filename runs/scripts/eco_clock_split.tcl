# Clock leaf split on run28's routed database: kept as a record, not part of
# the flow, the build or CI. The layout of run29 on (flow/clock_reach.tcl
# gives a sink beyond a macro its own buffer at the clock tree stage) does
# not need it.
#
# The tree builder can give one leaf buffer flops on both sides of an SRAM,
# and the router then takes the leaf wire round the macro on M2 and M3: in
# run28 four leaves of u_rot1 reached 109.5 ps of slew at TT against 60 ps.
# Where such flops see more than IQC_ECO_CLOCK_SLEW (ps) at the slow corner,
# with the parasitics that flow/extract.tcl wrote, they get a buffer of the
# leaf's cell of their own, placed at their centre and driven from the leaf
# net.
#
# It runs at the commit that adds it, on run28's build (made at 6468911),
# after the ECO stage, with the Makefile's ORFS command line:
#
#   $(ORFS) run RUN_SCRIPT=$(CURDIR)/runs/scripts/eco_clock_split.tcl \
#     RUN_LOG_NAME_STEM=5_4_eco_clock IQC_ECO_CLOCK_SLEW=50
#
# and then '$(ORFS) do-finish' and '$(ORFS) do-gds', which write the final
# database from 5_route.odb (make finish would rebuild from the clock tree,
# whose inputs changed after run28). On run28
# it found seven leaves (the four above and three of 53.3 to 65.9 ps at SS)
# and placed their buffers; the detailed route that followed started over on
# the whole database, reached 425 violations at 30% of its first pass with
# 47 GB in use, and was stopped (runs/route-11.rst).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_hold.odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set flow_dir [file normalize [file join [file dirname [info script]] .. .. flow]]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(IQC_SDC_FILE)
set spef $::env(RESULTS_DIR)/5_4_eco_before.spef
if { ![file exists $spef] || [file size $spef] == 0 } {
  error "no parasitics in $spef"
}
read_spef -corner slow $spef
set_propagated_clock [all_clocks]
set slew_limit $::env(IQC_ECO_CLOCK_SLEW)

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    lappend macros [$inst getBBox]
  }
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A macro stands between driver and load when its x span lies inside theirs
# and its y span holds the driver or the load. Only flops are moved, so SRAM
# clock pins keep their place in the tree.
proc beyond_macro { driver load } {
  lassign $driver xd yd
  lassign $load xl yl
  foreach box $::macros {
    if { [$box xMin] > min($xd, $xl) && [$box xMax] < max($xd, $xl)
         && (($yd >= [$box yMin] && $yd <= [$box yMax]) || ($yl >= [$box yMin] && $yl <= [$box yMax])) } {
      return 1
    }
  }
  return 0
}

# LEAVES TO SPLIT
set splits {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      lappend loads $iterm
    }
  }
  if { $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] } {
    continue
  }
  set far {}
  foreach iterm $loads {
    if { ![regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]] } {
      continue
    }
    if { [beyond_macro [centre $driver] [centre [$iterm getInst]]] } {
      lappend far $iterm
    }
  }
  set worst 0.0
  foreach iterm $far {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
  }
  if { [llength $far] > 0 && $worst > $slew_limit } {
    lappend splits [list $net $driver $far $worst]
  }
}
utl::info FLW 1030 "ECO clock: [llength $splits] clock nets with loads beyond a macro over\
  $::env(IQC_ECO_CLOCK_SLEW) ps of slew."

# SPLIT
set new_cells {}
set touched {}
if { [llength $splits] } {
  remove_fillers
  global_route -start_incremental
  set count 0
  foreach split $splits {
    lassign $split net driver far worst
    set x 0
    set y 0
    set names {}
    foreach iterm $far {
      lassign [centre [$iterm getInst]] xi yi
      set x [expr {$x + $xi}]
      set y [expr {$y + $yi}]
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set location [list [expr {double($x) / [llength $far] / $dbu}] [expr {double($y) / [llength $far] / $dbu}]]
    incr count
    set cell [[$driver getMaster] getName]
    insert_buffer -buffer_cell $cell -load_pins $names -location $location \
      -buffer_name eco_clock_$count -net_name eco_clock_net_$count
    set first [lindex $far 0]
    set new_net [$first getNet]
    set buffer NULL
    foreach other [$new_net getITerms] {
      if { [$other isOutputSignal] } {
        set buffer [$other getInst]
      }
    }
    if { $new_net eq $net || $buffer eq "NULL" || $buffer eq $driver } {
      error "insert_buffer made no buffer for [$net getName]"
    }
    $new_net setSigType CLOCK
    lappend new_cells $buffer
    dict set touched [$net getName] 1
    dict set touched [$new_net getName] 1
    utl::info FLW 1031 "ECO clock: [$buffer getName] ($cell) at [format {%.1f %.1f} {*}$location] um\
      takes [llength $far] of the loads of [$net getName] (slew [format %.1f $worst] ps)."
  }

  # PLACE AND ROUTE THE NEW BUFFERS
  set ::iqc_keep_places 1
  source [file join $flow_dir region.tcl]
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0 } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if { $net ne "NULL" && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set_propagated_clock [all_clocks]
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_clock_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/eco_clock_maze.log {*}$::env(DETAILED_ROUTE_ARGS)
  if { ![design_is_routed] } {
    error "the clock ECO left unrouted nets"
  }
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  source [file join $flow_dir region.tcl]
} else {
  utl::info FLW 1032 "ECO clock: no leaf split; the database is written unchanged."
}

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_clock.odb
file copy -force $::env(RESULTS_DIR)/5_4_eco_clock.odb $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_1_grt.sdc $::env(RESULTS_DIR)/5_route.sdc
