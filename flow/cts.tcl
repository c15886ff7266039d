source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set flow_dir [file dirname [info script]]

# SRAM CLOCK PINS OFF THE TREE
# The tree builder would put the nine SRAMs on a macro tree of their own and
# clock them well before the registers. Their pins are taken off the clock
# nets here and joined to the register tree once it is built.
set macro_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] in {clk rclk wclk} } {
      lappend macro_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
utl::info FLW 970 "[llength $macro_pins] SRAM clock pins taken off the clock nets."

# CLOCK TREES
# Clock wires are estimated on M5, where the tree is routed, instead of the
# platform's average of every layer.
set_wire_rc -clock -layer M5

repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf $::env(IQC_CTS_ROOT_BUFFER) -buf_list $::env(IQC_CTS_BUFFERS) \
  -sink_clustering_size $::env(IQC_CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(IQC_CTS_CLUSTER_DIAMETER)

source [file join $flow_dir clock_reach.tcl]

# NEW BUFFERS INTO THEIR DOMAIN
source [file join $flow_dir region.tcl]
orfs_write_db $::env(RESULTS_DIR)/4_0_cts_tree.odb

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each pin gets a buffer of its own beside it, driven from the net above the
# leaf buffer of the nearest register that hung below the same clock net
# before the tree was built. The SRAM then sees the latency of a register
# leaf, and its 25 fF pin loads no leaf net.
proc leaf_root { net } {
  while { 1 } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc pin_location { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set registers {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if { $clock eq "NULL" || [$clock getNet] eq "NULL" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
    continue
  }
  lappend registers [list $clock [$clock getNet]]
}

set roots [dict create]
foreach entry $registers {
  lassign $entry clock leaf
  if { ![dict exists $roots $leaf] } {
    dict set roots $leaf [leaf_root $leaf]
  }
}

set group [$block findGroup PD_EST]
set count 0
foreach entry $macro_pins {
  lassign $entry pin original
  lassign [pin_location $pin] px py
  set best ""
  set best_distance 0
  foreach register $registers {
    lassign $register clock leaf
    if { [dict get $roots $leaf] ne $original } {
      continue
    }
    lassign [pin_location $clock] rx ry
    set distance [expr {abs($rx - $px) + abs($ry - $py)}]
    if { $best eq "" || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    utl::error FLW 971 "No register below [$original getName] for [[$pin getInst] getName]."
  }

  set leaf_buffer NULL
  foreach iterm [$best getITerms] {
    if { [$iterm isOutputSignal] } {
      set leaf_buffer [$iterm getInst]
    }
  }
  if { $leaf_buffer eq "NULL" || [$leaf_buffer findITerm A] eq "NULL" } {
    utl::error FLW 973 "[$best getName] is not driven by a clock buffer."
  }
  set parent [[$leaf_buffer findITerm A] getNet]

  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_macro_$count"]
  set net [odb::dbNet_create $block "clknet_macro_$count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set macro_box [[$pin getInst] getBBox]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set clearance [expr {2 * [$block getDbUnitsPerMicron]}]
  if { $pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x } {
    set buffer_x [expr {[$macro_box xMin] - $clearance}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + $clearance}]
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  if { [$leaf_buffer getGroup] ne "NULL" } {
    [$leaf_buffer getGroup] addInst $buffer
  }
  utl::info FLW 972 "[[$pin getInst] getName]/[[$pin getMTerm] getName] on its own buffer from [$parent getName]."
  incr count
}
source [file join $flow_dir region.tcl]
source [file join $flow_dir cts_balance.tcl]

estimate_parasitics -placement
detailed_placement
check_placement -verbose

# TIMING WITH THE TREE BUILT
# Port budgets count from the tree's mean arrival, so the constraints are read
# again now that it exists. Setup and hold are repaired at both corners.
set ::clock_tree_built 1
read_sdc $::env(IQC_SDC_FILE)
estimate_parasitics -placement
report_clock_skew
report_tns
report_wns

if { !$::env(SKIP_CTS_REPAIR_TIMING) } {
  repair_timing_helper
  source [file join $flow_dir region.tcl]
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  report_tns
  report_wns
}

report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
