set branch_limit 40.0
set port_limit 50.9
set root [file normalize [file join [file dirname [info script]] ..]]

proc fail {message} {
  puts "SKEW ERROR: $message"
  exit 2
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# CORNER
foreach name {IQC_ODB IQC_CORNER} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
set corners {slow SS typical TT fast FF}
if { ![dict exists $corners $::env(IQC_CORNER)] } {
  fail "unknown corner $::env(IQC_CORNER), expected one of [dict keys $corners]"
}
set corner $::env(IQC_CORNER)
set process [dict get $corners $corner]

# LIBRARIES
if { ![info exists ::env(FLOW_HOME)] } {
  fail "FLOW_HOME is not set"
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {L R SL} {
  lappend libraries \
    $lib_dir/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
}
# The SRAM macros have a typical view only. The SDC derates them by 10%.
lappend libraries $lib_dir/fakeram7_256x32.lib $lib_dir/fakeregfile_128x64.lib
foreach library $libraries {
  if { ![file exists $library] } {
    fail "missing Liberty $library"
  }
  read_liberty $library
}

# DESIGN
if { ![file exists $::env(IQC_ODB)] } {
  fail "missing database $::env(IQC_ODB)"
}
read_db $::env(IQC_ODB)

set ::clock_tree_built 1
cd $root
read_sdc constraints/iqc_func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
if { [info exists ::env(IQC_SPEF)] && $::env(IQC_SPEF) ne "" } {
  if { ![file exists $::env(IQC_SPEF)] } {
    fail "missing SPEF $::env(IQC_SPEF)"
  }
  read_spef $::env(IQC_SPEF)
  set parasitics "SPEF $::env(IQC_SPEF)"
} else {
  # Without SPEF, wires are estimated from placement with the platform's RC.
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# CLOCK ARRIVAL AT EACH REGISTER
# Late arrival of the rising edge, with the SDC's derates.
set arrival [dict create]
set branch [dict create aon {} est {}]
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set worst [get_property $pin arrival_max_rise]
  if { ![string is double -strict $worst] || abs($worst) > 1e6 } {
    fail "no clock arrival at $name"
  }
  dict set arrival [file dirname $name] $worst
  dict lappend branch [expr {[string match "u_est/*" $name] ? "est" : "aon"}] $worst
}

foreach side {aon est} {
  if { [llength [dict get $branch $side]] == 0 } {
    fail "no clk_core register found in the $side branch"
  }
}
set all [concat [dict get $branch aon] [dict get $branch est]]
set aon_mean [mean [dict get $branch aon]]
set est_mean [mean [dict get $branch est]]
set all_mean [mean $all]
set difference [expr {$est_mean - $aon_mean}]

# PORT REGISTERS
# Registers that a TX or loopback input reaches, or that reach a TX output,
# through logic alone.
set port_cells [concat \
  [get_fanout -flat -only_cells -endpoints_only \
     -from [get_ports {tx0_in_* tx1_in_* lb_iq* lb_stb lb_chain}]] \
  [get_fanin -flat -only_cells -startpoints_only -to [get_ports {tx0_out_* tx1_out_*}]]]
set port_registers {}
foreach cell $port_cells {
  set name [get_full_name $cell]
  if { [dict exists $arrival $name] && $name ni $port_registers } {
    lappend port_registers $name
  }
}
if { [llength $port_registers] == 0 } {
  fail "no port register found"
}
set port_worst 0.0
set port_name ""
foreach name $port_registers {
  set distance [expr {abs([dict get $arrival $name] - $all_mean)}]
  if { $distance >= $port_worst } {
    set port_worst $distance
    set port_name $name
  }
}

# REPORT
puts "corner $corner, parasitics $parasitics"
puts [format "registers: %d always-on, %d estimator, %d port" \
  [llength [dict get $branch aon]] [llength [dict get $branch est]] [llength $port_registers]]
puts [format "always-on mean %.1f ps, estimator mean %.1f ps, difference %.1f ps (limit %.1f)" \
  $aon_mean $est_mean $difference $branch_limit]
puts [format "all registers: min %.1f ps, max %.1f ps, mean %.1f ps" \
  [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $all_mean]
puts [format "worst port register %s, %.1f ps from the mean (limit %.1f)" $port_name $port_worst $port_limit]
puts [format "SKEW_ROW %s %.1f %.1f %.1f %.1f %.1f %.1f %s" $corner $aon_mean $est_mean $difference \
  [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $port_worst $port_name]

if { abs($difference) > $branch_limit || $port_worst > $port_limit } {
  puts "SKEW FAIL"
  exit 1
}
puts "SKEW PASS"
exit 0
