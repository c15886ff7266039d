# KNOWN FAULT
# On run15's routed database this stage stops in setup repair, after 230
# iterations, with RSZ-0074 (the global route of u_est/u_qr/u_rstore/_01676_,
# a net of four standard-cell pins, reaches one). A full global route before
# global_route -start_incremental gave the same error; estimating the
# changed nets from placement instead made repair_timing crash (exit 139).
# See runs/route-2.rst.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set flow_dir [file dirname [file normalize [info script]]]

set ::clock_tree_built 1
read_sdc $::env(IQC_SDC_FILE)

# EXTRACTED PARASITICS
# flow/extract.tcl wrote them in a session of its own, because extraction
# drops the router's patches from the database in memory. One rule set
# serves both corners, and each corner reads the SPEF by name, since a
# single read left the fast corner's hold several ps off sign-off's.
proc read_and_report { spef } {
  foreach corner { slow fast } {
    read_spef -corner $corner $::env(RESULTS_DIR)/$spef
  }
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
}

read_and_report 5_4_eco_before.spef

# DOMAINS AND REPAIR WITH THE ROUTED CELLS HELD
# region.tcl gives new cells their domain and moves a PD_EST member that
# stands outside the region into it. Every other placed cell is then locked,
# so that only moved, new and resized cells are legalized. Buffer removal,
# pin swaps and gate cloning are left out: they change nets without adding,
# moving or resizing a cell, which the rerouting below would miss.
remove_fillers

proc cell_states { block } {
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

set before [cell_states $block]
source [file join $flow_dir region.tcl]

# ESTIMATOR CLOCK GATE
# The gate stands at the domain boundary as synthesis sized it, and the
# root buffers of its branch stand 140 to 165 um east of it. In run13 their
# inputs saw 407 and 417 ps of slew at SS after global route, against the
# 320 ps limit, so the gate is sized up.
replace_cell $::env(IQC_EST_CLOCK_GATE) $::env(IQC_EST_CLOCK_GATE_CELL)

set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED"
       && [dict get $before [$inst getName]] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]] } {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}

global_route -start_incremental
repair_design -slew_margin 0 -cap_margin 0
repair_timing -setup -setup_margin $::env(IQC_ECO_SETUP_MARGIN) \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp \
  -max_iterations $::env(IQC_ECO_ITERATIONS) -verbose
repair_timing -hold -hold_margin $::env(IQC_ECO_HOLD_MARGIN) \
  -max_iterations $::env(IQC_ECO_ITERATIONS) -verbose

foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "LOCKED" && [dict exists $before $name]
       && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName] } {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach name $locked {
  set inst [$block findInst $name]
  if { $inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# NEW ROUTES
# The wires of every net on a new, moved or resized cell are taken up and
# routed again, and so are those of the cells that stand within
# IQC_ECO_NEIGHBOUR_UM of one (none when it is 0): a cell placed beside a
# routed pin can take that pin's access points, and the router then stops
# on the untouched net with DRT-1231. A trial on run15's clock tree
# database, globally routed, found 8.6 neighbours within 1 um for each of
# 3,676 changed cells, which would route a third of the nets again, so the
# setting is 0 and the retry below deals with such pins.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name]
       || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]] } {
    lappend changed $inst
  }
}
utl::info FLW 980 "ECO: [llength $changed] new, moved or resized cells."

set dbu [$block getDbUnitsPerMicron]
set reach [expr { round($::env(IQC_ECO_NEIGHBOUR_UM) * $dbu) }]
set touched [dict create]
foreach inst $changed {
  dict set touched [$inst getName] $inst
}
# Neighbours by a grid of bins, so that the search is not quadratic. Macros
# are left out: their pins keep their access.
set bin [expr { 20 * $dbu }]
set bins [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set key "[expr { [$box xMin] / $bin }],[expr { [$box yMin] / $bin }]"
  dict lappend bins $key $inst
}
set neighbours 0
foreach inst [expr { $::env(IQC_ECO_NEIGHBOUR_UM) > 0 ? $changed : {} }] {
  set box [$inst getBBox]
  set x0 [expr { [$box xMin] - $reach }]
  set y0 [expr { [$box yMin] - $reach }]
  set x1 [expr { [$box xMax] + $reach }]
  set y1 [expr { [$box yMax] + $reach }]
  for { set bx [expr { $x0 / $bin - 1 }] } { $bx <= $x1 / $bin } { incr bx } {
    for { set by [expr { $y0 / $bin - 1 }] } { $by <= $y1 / $bin } { incr by } {
      if { ![dict exists $bins "$bx,$by"] } {
        continue
      }
      foreach other [dict get $bins "$bx,$by"] {
        set ob [$other getBBox]
        if { ![[$other getMaster] isBlock] && [$ob xMax] >= $x0 && [$ob xMin] <= $x1 && [$ob yMax] >= $y0 && [$ob yMin] <= $y1
             && ![dict exists $touched [$other getName]] } {
          dict set touched [$other getName] $other
          incr neighbours
        }
      }
    }
  }
}
utl::info FLW 982 "ECO: $neighbours neighbouring cells within $::env(IQC_ECO_NEIGHBOUR_UM) um."

proc destroy_wire { net rerouted_name } {
  upvar $rerouted_name rerouted
  if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
    return
  }
  dict set rerouted [$net getName] $net
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}

set rerouted [dict create]
dict for {name inst} $touched {
  foreach iterm [$inst getITerms] {
    destroy_wire [$iterm getNet] rerouted
  }
}
utl::info FLW 981 "ECO: [dict size $rerouted] nets routed again."

global_route -end_incremental

# DETAILED ROUTE, WITH PIN ACCESS FAULTS
# Should the router still stop with DRT-1231 on a pin, the pin's net is
# named in the captured messages: its wires are taken up too and the route
# runs again, at most IQC_ECO_ACCESS_ROUNDS times. Any other error stops
# the stage.
proc pin_access_nets { block text } {
  set nets [dict create]
  foreach line [split $text "\n"] {
    if { ![string match "*DRT-1231*" $line] } {
      continue
    }
    foreach token [split $line " "] {
      set token [string trimright [string trim $token "(),:'"] "."]
      if { $token eq "" } {
        continue
      }
      set net "NULL"
      set iterm [$block findITerm $token]
      if { $iterm ne "NULL" } {
        set net [$iterm getNet]
      } else {
        set net [$block findNet $token]
      }
      if { $net ne "NULL" } {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

set round 0
while { 1 } {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
      -droute_end_iter $::env(IQC_ECO_ROUTE_ITERATIONS) -verbose 1
  } result]
  set text [utl::teeStringEnd]
  if { !$failed } {
    break
  }
  if { ![string match "*DRT-1231*" "$result $text"] || $round >= $::env(IQC_ECO_ACCESS_ROUNDS) } {
    error "ECO detailed route failed: $result"
  }
  set nets [pin_access_nets $block $text]
  if { [dict size $nets] == 0 } {
    error "ECO detailed route stopped with DRT-1231, and no net was found in its messages"
  }
  incr round
  utl::info FLW 983 "ECO: DRT-1231 on [dict size $nets] nets, their wires taken up, route round $round."
  global_route -start_incremental
  dict for {name net} $nets {
    destroy_wire $net rerouted
  }
  global_route -end_incremental
}
filler_placement $::env(FILL_CELLS)
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
file copy -force $::env(RESULTS_DIR)/5_4_eco.odb $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_1_grt.sdc $::env(RESULTS_DIR)/5_route.sdc

# TIMING AFTER THE ECO
# The database is written first, for the reason above.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
read_and_report 5_4_eco.spef
