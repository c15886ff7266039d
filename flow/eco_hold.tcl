# Hold repair on the routed database, after the flavour swaps of eco.tcl.
# The resizer's repair cannot run on a database read from disk here (see
# eco.tcl), so each endpoint that misses the hold margin at the fast corner
# gets a hold buffer in front of its pin by insert_buffer, as long as the
# endpoint's setup slack allows it. Only the new cells are legalized, the
# nets whose pins changed lose their wires, and the router's incremental
# global and detailed routing connect them again; every other wire stays.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set flow_dir [file dirname [file normalize [info script]]]
set ::clock_tree_built 1
read_sdc $::env(IQC_SDC_FILE)

# The swaps kept every wire, so the parasitics extracted before them hold.
# Nets that get a new pin here are timed without their wire until the next
# extraction.
set spef $::env(RESULTS_DIR)/5_4_eco_before.spef
if { ![file exists $spef] || [file size $spef] == 0 } {
  error "no parasitics in $spef"
}
foreach corner { slow fast } {
  read_spef -corner $corner $spef
}
report_worst_slack -max
report_worst_slack -min

set hold_margin $::env(IQC_ECO_HOLD_MARGIN)
set setup_margin $::env(IQC_ECO_SETUP_MARGIN)
set buffer_cell $::env(IQC_ECO_HOLD_BUFFER)
set per_pin $::env(IQC_ECO_HOLD_BUFFERS_PER_PIN)
set limit $::env(IQC_ECO_HOLD_ENDPOINTS)
set dbu [$block getDbUnitsPerMicron]

proc setup_slack { pin } {
  set path_end [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1] 0]
  if { $path_end eq "" } {
    return 1e9
  }
  return [get_property $path_end slack]
}

proc hold_slack { pin } {
  set path_end [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1] 0]
  if { $path_end eq "" } {
    return 1e9
  }
  return [get_property $path_end slack]
}

# The cell that drives an instance pin's net, or NULL.
proc driver_inst { iterm } {
  foreach other [[$iterm getNet] getITerms] {
    if { [$other isOutputSignal] } {
      return [$other getInst]
    }
  }
  return NULL
}

# Endpoints that miss the margin, worst first. A port or a pin on a clock
# net is not a place for a hold buffer and is reported as left.
set endpoints {}
set left {}
foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -sort_by_slack \
                    -group_path_count $limit -endpoint_path_count 1] {
  set pin [get_property $path_end endpoint]
  set name [get_full_name $pin]
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK" } {
    lappend left [list $name [get_property $path_end slack]]
    continue
  }
  lappend endpoints [list $name $iterm]
}
utl::info FLW 1012 "ECO hold: [llength $endpoints] endpoints under the margin of $hold_margin ps\
  (at most $limit taken), [llength $left] that are ports or clock pins."
foreach entry [lrange [lsort -real -index 1 $left] 0 4] {
  utl::info FLW 1016 "ECO hold: left alone [lindex $entry 0] at [format %.1f [lindex $entry 1]] ps."
}
if { !$::env(IQC_ECO_HOLD_REPAIR) } {
  foreach endpoint $endpoints {
    set name [lindex $endpoint 0]
    utl::info FLW 1018 "ECO hold: repair off, $name at [format %.1f [hold_slack $name]] ps."
  }
  set endpoints {}
}

set new_cells {}
set touched {}
# Fill comes out for the legalizer and goes back in after routing.
if { [llength $endpoints] } {
  remove_fillers
  global_route -start_incremental

  set fixed 0
  set short 0
  set refused 0
  set count 0
  foreach endpoint $endpoints {
    lassign $endpoint name iterm
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    for { set k 0 } { $k < $per_pin } { incr k } {
      set hold [hold_slack $name]
      if { $hold >= $hold_margin } {
        break
      }
      set setup [setup_slack $name]
      set net [$iterm getNet]
      set old_driver [driver_inst $iterm]
      incr count
      insert_buffer -buffer_cell $buffer_cell -load_pins [list $name] -location $location \
        -buffer_name eco_hold_$count -net_name eco_hold_net_$count
      set buffer [driver_inst $iterm]
      if { $buffer eq "NULL" || $buffer eq $old_driver
           || [[$buffer getMaster] getName] ne $buffer_cell } {
        error "insert_buffer put no buffer in front of $name"
      }
      set new_setup [setup_slack $name]
      if { $new_setup < $setup_margin && $new_setup < $setup } {
        # Undo: the pin goes back to its net, and the buffer and its net go.
        set new_net [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $new_net
        if { abs([setup_slack $name] - $setup) > 0.01 } {
          error "undoing the hold buffer at $name did not restore its setup slack"
        }
        utl::info FLW 1013 "ECO hold: $name refused a buffer: setup [format %.1f $setup] ps\
          would become [format %.1f $new_setup] ps, hold stays [format %.1f $hold] ps."
        incr refused
        break
      }
      lappend new_cells $buffer
      dict set touched [$net getName] 1
      dict set touched [[$iterm getNet] getName] 1
      utl::info FLW 1014 "ECO hold: [$buffer getName] in front of $name, hold\
        [format %.1f $hold] to [format %.1f [hold_slack $name]] ps, setup\
        [format %.1f $setup] to [format %.1f $new_setup] ps."
    }
    if { [hold_slack $name] >= $hold_margin } {
      incr fixed
    } else {
      incr short
    }
  }
  utl::info FLW 1015 "ECO hold: [llength $new_cells] buffers, $fixed endpoints at the margin,\
    $short short of it ($refused refused a buffer for setup)."
}

# LEGALIZATION OF THE NEW CELLS
# region.tcl gives them their domain and supply without moving any cell;
# every other cell is locked while the legalizer places them.
if { [llength $new_cells] } {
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

  # ROUTING OF THE TOUCHED NETS
  # Only nets without wires are routed; in a test on run18's database the
  # detailed router still visited the whole die in its first pass.
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if { $net ne "NULL" && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set_propagated_clock [all_clocks]
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/eco_maze.log {*}$::env(DETAILED_ROUTE_ARGS)
  if { ![design_is_routed] } {
    error "the hold ECO left unrouted nets"
  }
} elseif { [llength $endpoints] } {
  global_route -end_incremental
}
if { [llength $endpoints] } {
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  # The new fill gets its supply by region, as in the routing stage.
  source [file join $flow_dir region.tcl]
} else {
  utl::info FLW 1017 "ECO hold: no buffer made; the database is written unchanged."
}

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_hold.odb
file copy -force $::env(RESULTS_DIR)/5_4_eco_hold.odb $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_1_grt.sdc $::env(RESULTS_DIR)/5_route.sdc
