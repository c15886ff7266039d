if { [llength $::env(CORNERS)] != 1 } {
  error "the comparison needs exactly one corner, not '$::env(CORNERS)'"
}

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set spef $::env(RESULTS_DIR)/6_final.spef
if { ![file exists $spef] || [file size $spef] == 0 } {
  error "no parasitics in $spef"
}
set corner $::env(CORNERS)
read_spef -corner $corner $spef

set ::clock_tree_built 1
read_sdc $::env(IQC_VIEW_SDC)

set mode $::env(IQC_VIEW_MODE)
set library iqc_${mode}_$corner
set model_file $::env(IQC_VIEW_LIB)

# Arcs differing by more than this fail the comparison.
set tolerance 2.0

# The chip applies its own cell derate to the model's delay arcs, as to any
# cell, so they are compared after the late derate of the block's constraints.
set derate_file [open constraints/iqc_common.sdc]
if { ![regexp -line {^set_timing_derate -late -cell_delay ([0-9.]+)$} [read $derate_file] -> late_derate] } {
  error "no late cell derate found in constraints/iqc_common.sdc"
}
close $derate_file

# MODEL ARCS
# arcs: pin -> list of {related type edge index values}, edge rise or fall.

if { ![file exists $model_file] || [file size $model_file] == 0 } {
  error "$model_file is missing or empty"
}
set file [open $model_file]
set arcs {}
set pin ""
set edge ""
set index {}
while { [gets $file line] >= 0 } {
  if { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] } {
    dict set arcs $pin {}
  } elseif { [regexp {related_pin : "([^"]+)"} $line -> related] } {
  } elseif { [regexp {timing_type : (\w+);} $line -> type] } {
    if { [string match *clock_tree_path $type] } {
      set related $pin
    }
  } elseif { [regexp {^\s*(rise|fall)_constraint\(|^\s*cell_(rise|fall)\(} $line -> check_edge delay_edge] } {
    set edge "$check_edge$delay_edge"
    set index {}
  } elseif { [regexp {^\s*index_1\("([^"]+)"\)} $line -> numbers] } {
    set index [split [string map {" " ""} $numbers] ,]
  } elseif { $edge ne "" && [regexp {^\s*values\("([^"]+)"\)} $line -> numbers] } {
    dict lappend arcs $pin [list $related $type $edge $index [split [string map {" " ""} $numbers] ,]]
    set edge ""
  }
}
close $file
if { ![dict exists $arcs clk_core] } {
  error "$model_file has no pin clk_core"
}

proc model_value { pin related type edge load } {
  set found {}
  foreach arc [dict get $::arcs $pin] {
    lassign $arc arc_related arc_type arc_edge index values
    if { $arc_related ne $related || $arc_type ne $type || $arc_edge ne $edge } {
      continue
    }
    if { [llength $values] == 1 } {
      return [lindex $values 0]
    }
    # Linear in load between the two nearest points, beyond the ends as well.
    set last [expr {[llength $index] - 2}]
    for { set point 0 } { $point < $last && [lindex $index $point+1] < $load } { incr point } {}
    lassign [lrange $index $point $point+1] x0 x1
    lassign [lrange $values $point $point+1] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
  }
  error "$::library has no $edge $type arc from $related at $pin"
}

# BLOCK TIMING
# A check is the margin of the worst path from the pin, as write_timing_model
# defines it: data delay less capture clock latency plus the library check
# (setup), or the reverse (hold). A clock-to-output time is the arrival at the
# pin from the clock edge at clk_core or clk_ring.

set estimator_cells {}
if { $mode eq "func_estoff" } {
  source [file join [file dirname [info script]] pd_est.tcl]
  foreach inst [pd_est_insts [ord::get_db_block]] {
    dict set estimator_cells [sta::find_instance [$inst getName]] 1
  }
}

# PD_EST pins of a path, from the pin named on. The input budgets refer to a
# register that may sit in PD_EST, so the clock path before an input port is
# not part of the model's arc.
proc estimator_pins { path { from "" } } {
  set found {}
  set counting [expr {$from eq ""}]
  foreach pin [$path pins] {
    if { [get_full_name $pin] eq $from } {
      set counting 1
    }
    if { $counting && [dict exists $::estimator_cells [$pin instance]] } {
      lappend found [get_full_name $pin]
    }
  }
  if { !$counting } {
    error "the path does not pass $from"
  }
  return $found
}

# clk_core and clk_ring share no period, which every path search would
# report again.
suppress_message STA 1010

proc block_check { port edge type } {
  set side [expr {$type eq "setup" ? "max" : "min"}]
  set worst {}
  foreach path_end [find_timing_paths -${edge}_from $port -path_delay $side \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set path [$path_end path]
    set data [expr {[$path_end data_arrival_time] - [[$path start_path] arrival]}]
    set latency [$path_end target_clk_delay]
    set check [expr {$side eq "max" ? $data - $latency : $latency - $data}]
    set check [expr {($check + [$path_end margin]) * 1e12}]
    if { $worst eq "" || $check > [lindex $worst 0] } {
      set worst [list $check [get_name [get_property $path_end endpoint_clock]] $path_end]
    }
  }
  return $worst
}

proc block_output { port edge } {
  set path_end [lindex [find_timing_paths -${edge}_to $port -path_delay max] 0]
  if { $path_end eq "" } {
    return {}
  }
  set clock [get_name [get_property $path_end startpoint_clock]]
  return [list [expr {[$path_end data_arrival_time] * 1e12}] $clock $path_end]
}

# ARCS COMPARED
# The TX input with the largest setup and the TX output with the latest
# arrival in the block, in every mode, and in shift the same for the scan
# ports.

set port_sets [list input [get_ports {tx0_in_* tx1_in_*}] output [get_ports {tx0_out_* tx1_out_*}]]
if { $mode eq "shift" } {
  lappend port_sets input [get_ports scan_in*] output [get_ports scan_out*]
}

set rows {}
foreach {direction ports} $port_sets {
  set worst {}
  if { $direction eq "input" } {
    set path_ends [find_timing_paths -from $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  } else {
    set path_ends [find_timing_paths -to $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  }
  foreach path_end $path_ends {
    set path [$path_end path]
    if { $direction eq "input" } {
      set port [[[$path start_path] pin] port]
      set data [expr {[$path_end data_arrival_time] - [[$path start_path] arrival]}]
      set value [expr {$data - [$path_end target_clk_delay] + [$path_end margin]}]
    } else {
      set port [[$path_end pin] port]
      set value [$path_end data_arrival_time]
    }
    if { $worst eq "" || $value > [lindex $worst 0] } {
      set worst [list $value $port]
    }
  }
  if { $worst eq "" } {
    error "no timed path at the ports [get_full_name [lindex $ports 0]] and the like"
  }
  set port [lindex $worst 1]
  set name [get_full_name $port]
  foreach edge {rise fall} {
    if { $direction eq "input" } {
      foreach type {setup hold} {
        lassign [block_check $port $edge $type] block_value clock path_end
        set model [model_value $name $clock ${type}_rising $edge 0]
        set through [concat [estimator_pins [$path_end path] $name] [estimator_pins [$path_end target_clk_path]]]
        lappend rows [list "$name $type ($edge)" $model $block_value $through]
      }
    } else {
      lassign [block_output $port $edge] block_value clock path_end
      set load [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
      set model [expr {$late_derate * [model_value $name $clock rising_edge $edge $load]}]
      lappend rows [list "$name clock to output ($edge)" $model $block_value [estimator_pins [$path_end path]]]
    }
  }
}

set failed 0
puts [format "%-40s %-12s %-8s %10s %10s %10s" arc mode corner "model ps" "block ps" "diff ps"]
foreach row $rows {
  lassign $row arc model block_value through
  set difference [expr {$model - $block_value}]
  set verdict ""
  if { abs($difference) > $tolerance } {
    set verdict "  over $tolerance ps"
    incr failed
  }
  puts [format "%-40s %-12s %-8s %10.2f %10.2f %10.2f%s" $arc $mode $corner $model $block_value $difference $verdict]

  if { [llength $through] } {
    utl::warn FLW 1050 "$arc: the block's path passes PD_EST at [lindex $through 0]."
    incr failed
  }
}

# ESTIMATOR OFF
# No arc of the func_estoff model may start or end at a port whose timing cone
# in the block reaches a PD_EST cell, whatever the case analysis.

if { $mode eq "func_estoff" } {
  set estimator_ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { [$bterm getSigType] in {POWER GROUND CLOCK} || $name in {clk_core clk_ring} } {
      continue
    }
    set port [get_ports $name]
    if { [get_property $port direction] eq "input" } {
      set cone [get_fanout -from $port -flat -only_cells -trace_arcs all]
    } else {
      set cone [get_fanin -to $port -flat -only_cells -trace_arcs all]
    }
    foreach inst $cone {
      if { [dict exists $estimator_cells $inst] } {
        lappend estimator_ports $name
        break
      }
    }
  }
  set with_arcs 0
  foreach name $estimator_ports {
    if { [llength [dict get $arcs $name]] } {
      utl::warn FLW 1051 "$library has an arc at $name, whose cone reaches PD_EST."
      incr with_arcs
    }
  }
  utl::info FLW 1052 "[llength $estimator_ports] ports reach PD_EST ([lindex $estimator_ports 0] and others), $with_arcs of them with arcs in $library."
  if { [llength $estimator_ports] == 0 } {
    error "no port reaches PD_EST, so the cone search found nothing"
  }
  incr failed $with_arcs
}

if { $failed } {
  error "$library: $failed differences with the block"
}
utl::info FLW 1053 "$library matches the block within $tolerance ps on [llength $rows] arcs."
