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
# routed again.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name]
       || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]] } {
    lappend changed $inst
  }
}
utl::info FLW 980 "ECO: [llength $changed] new, moved or resized cells."
set rerouted [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    dict set rerouted [$net getName] $net
  }
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 981 "ECO: [dict size $rerouted] nets routed again."

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -droute_end_iter $::env(IQC_ECO_ROUTE_ITERATIONS) -verbose 1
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
