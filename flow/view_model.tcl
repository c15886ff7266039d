# Exactly one corner is loaded. With the slow corner loaded beside it, the
# fast model took the slow clock-to-output times and hid hold misses at the
# block's ports.
if { [llength $::env(CORNERS)] != 1 } {
  error "a timing model needs exactly one corner, not '$::env(CORNERS)'"
}

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# ROUTED PARASITICS

set spef $::env(RESULTS_DIR)/6_final.spef
if { ![file exists $spef] || [file size $spef] == 0 } {
  error "no parasitics in $spef"
}
set corner $::env(CORNERS)
read_spef -corner $corner $spef

# CONSTRAINTS
# sdc.tcl propagates the clocks and picks the reference registers of the
# port budgets only once the tree is marked as built.

set ::clock_tree_built 1
read_sdc $::env(IQC_VIEW_SDC)

# CHECK ARCS WITH THE BLOCK'S DERATES
# write_timing_model builds the model without set_timing_derate, so its setup
# and hold arcs lacked the 5% OCV that sign-off applies inside the block (40
# ps on a TX input at SS). Each check arc is written again from the block's
# own worst path, derates included. Delay arcs stay nominal and take the chip's
# own cell derate.

# clk_core and clk_ring share no period, which every path search would
# report again.
suppress_message STA 1010

# A check is the data delay less the capture clock latency plus the library
# check (setup), or the reverse (hold), worst over the paths from the pin.
proc path_check { path_end side } {
  set path [$path_end path]
  set data [expr {[$path_end data_arrival_time] - [[$path start_path] arrival]}]
  set latency [$path_end target_clk_delay]
  set check [expr {$side eq "max" ? $data - $latency : $latency - $data}]
  return [expr {($check + [$path_end margin]) * 1e12}]
}

# One search over all inputs first, for speed, then a search from the pin for
# any arc that it left out.
set checks {}
foreach type {setup hold} {
  set side [expr {$type eq "setup" ? "max" : "min"}]
  foreach edge {rise fall} {
    foreach path_end [find_timing_paths -${edge}_from [all_inputs] -path_delay $side \
                        -group_path_count 1000000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
      set check [path_check $path_end $side]
      set key [list [get_full_name [[[$path_end path] start_path] pin]] \
                 [get_name [get_property $path_end endpoint_clock]] $type $edge]
      if { ![dict exists $checks $key] || $check > [dict get $checks $key] } {
        dict set checks $key $check
      }
    }
  }
}

proc pin_check { pin clock type edge } {
  set side [expr {$type eq "setup" ? "max" : "min"}]
  set worst {}
  foreach path_end [find_timing_paths -${edge}_from [get_ports $pin] -rise_to [get_clocks $clock] \
                      -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
    set check [path_check $path_end $side]
    if { $worst eq "" || $check > $worst } {
      set worst $check
    }
  }
  return $worst
}

# OUTPUT ARRIVALS
# The tool's clock-to-output tables moved by up to 8 ps against the block,
# because a port load that it changes leaves the routed port net stale. The
# arrival at each output with no load is measured here, before the tool
# runs, and each table is moved to meet it; the tool's slope over the load
# stays. The block's derate is the same on every cell and net of these paths,
# so dividing by it gives the nominal arrival.

set derate_file [open constraints/iqc_common.sdc]
if { ![regexp -line {^set_timing_derate -late -cell_delay ([0-9.]+)$} [read $derate_file] -> late_derate] } {
  error "no late cell derate found in constraints/iqc_common.sdc"
}
close $derate_file

set arrivals {}
foreach edge {rise fall} {
  foreach path_end [find_timing_paths -${edge}_to [all_outputs] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set key [list [get_full_name [$path_end pin]] [get_name [get_property $path_end startpoint_clock]] $edge]
    dict set arrivals $key [expr {[$path_end data_arrival_time] * 1e12 / $late_derate}]
  }
}

# ESTIMATOR OFF
# The func_estoff constraints keep the estimator clock running so that sign-off
# still times its registers. The model stands for VDD_EST down, so every
# PD_EST cell is taken out of timing.

set mode $::env(IQC_VIEW_MODE)
if { $mode eq "func_estoff" } {
  source [file join [file dirname [info script]] pd_est.tcl]
  set estimator {}
  foreach inst [pd_est_insts [ord::get_db_block]] {
    lappend estimator [sta::find_instance [$inst getName]]
  }
  set_disable_timing $estimator
  utl::info FLW 1035 "[llength $estimator] PD_EST cells taken out of timing."
}

set library iqc_${mode}_$corner
set model_file $::env(IQC_VIEW_LIB)
write_timing_model -library_name $library -cell_name iqc $model_file

# The input budgets of func_estoff refer to a register that may sit in PD_EST,
# so the inputs lose their arrivals while PD_EST is out of timing. The check
# arcs are therefore taken from the block as sign-off times it.
if { $mode eq "func_estoff" } {
  unset_disable_timing $estimator
}

# MODEL TEXT
# The tool writes the supply ports as plain input pins. They become pg_pin
# groups on voltage maps at the corner's voltage, so that the chip does not
# see VDD, VDD_EST and VSS as signal inputs.

set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
  switch [$bterm getSigType] {
    POWER { dict set supplies [$bterm getName] primary_power }
    GROUND { dict set supplies [$bterm getName] primary_ground }
  }
}

set lines [split [string trimright [read [set file [open $model_file]]] "\n"] "\n"]
close $file
set rewritten 0
set searched 0
set shifts {}
set table_shifts {}
set voltage ""
for { set index 0 } { $index < [llength $lines] } { incr index } {
  set line [lindex $lines $index]
  if { [regexp {^(\s*)nom_voltage\s*:\s*([0-9.]+);} $line -> indent voltage] } {
    dict for {name type} $supplies {
      set level [expr {$type eq "primary_ground" ? 0.0 : $voltage}]
      set lines [linsert $lines [incr index] "${indent}voltage_map ($name, $level);"]
    }
    continue
  }
  if { [regexp {^(\s*)pin\("([^"]+)"\)} $line -> indent pin] } {
    if { [dict exists $supplies $pin] } {
      if { ![string match "*direction : input;" [lindex $lines $index+1]]
           || ![string match "*capacitance : 0.0000;" [lindex $lines $index+2]] } {
        error "$library: supply pin $pin is not written as a plain input"
      }
      lset lines $index "${indent}pg_pin(\"$pin\") \{"
      lset lines $index+1 "${indent}  voltage_name : $pin;"
      lset lines $index+2 "${indent}  pg_type : [dict get $supplies $pin];"
      dict unset supplies $pin
      incr index 3
    }
    continue
  }
  if { [regexp {related_pin : "([^"]+)"} $line -> related] } {
    continue
  }
  if { [regexp {timing_type : (\w+);} $line -> timing_type] } {
    continue
  }
  if { [regexp {^(\s*)cell_(rise|fall)\(} $line -> indent edge] && $timing_type eq "rising_edge" } {
    set key [list $pin $related $edge]
    if { ![dict exists $arrivals $key] } {
      error "$library: the block has no $edge arrival at $pin from $related"
    }
    if { ![regexp {index_1\("([^"]+)"\)} [lindex $lines $index+1] -> loads]
         || ![regexp {^\s*values\("([^"]+)"\);$} [lindex $lines $index+2] -> values] } {
      error "$library: no one-line table under the $edge arc of $pin"
    }
    lassign [split [string map {" " ""} $loads] ,] load0 load1
    set values [split [string map {" " ""} $values] ,]
    lassign $values value0 value1
    set unloaded [expr {$value0 - ($value1 - $value0) * $load0 / ($load1 - $load0)}]
    set shift [expr {[dict get $arrivals $key] - $unloaded}]
    set moved {}
    foreach value $values {
      lappend moved [format %.5f [expr {$value + $shift}]]
    }
    lset lines $index+2 "$indent  values(\"[join $moved ,]\");"
    lappend table_shifts $shift
    incr index 2
    continue
  }
  if { ![regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> edge template] } {
    continue
  }
  if { ![regexp {^(setup|hold)_rising$} $timing_type -> type] || $template ne "scalar" } {
    error "$library: $pin has a $timing_type arc with a $template table, which is not rewritten"
  }
  incr index
  if { ![regexp {^(\s*values\(")([-0-9.]+)("\);)$} [lindex $lines $index] -> head value tail] } {
    error "$library: no single value under the $edge $timing_type arc of $pin"
  }
  set key [list $pin $related $type $edge]
  if { ![dict exists $checks $key] } {
    dict set checks $key [pin_check $pin $related $type $edge]
    incr searched
  }
  set block_value [dict get $checks $key]
  if { $block_value eq "" } {
    error "$library: the block has no $type path from $pin ($edge) to $related"
  }
  lset lines $index [format "%s%.5f%s" $head $block_value $tail]
  lappend shifts [expr {$block_value - $value}]
  incr rewritten
}
if { $rewritten == 0 } {
  error "$library: no check arc found to rewrite"
}
if { [llength $table_shifts] == 0 } {
  error "$library: no clock-to-output table found to move"
}
if { $voltage eq "" || [dict size $supplies] } {
  error "$library: no pin for the supplies [dict keys $supplies]"
}
set file [open $model_file w]
puts $file [join $lines "\n"]
close $file
utl::info FLW 1036 [format "%s: %d check arcs rewritten with the block's derates (%d searched from the pin), moved by %.2f to %.2f ps." \
  $library $rewritten $searched [tcl::mathfunc::min {*}$shifts] [tcl::mathfunc::max {*}$shifts]]
utl::info FLW 1037 [format "%s: %d clock-to-output tables moved by %.2f to %.2f ps." \
  $library [llength $table_shifts] [tcl::mathfunc::min {*}$table_shifts] [tcl::mathfunc::max {*}$table_shifts]]
