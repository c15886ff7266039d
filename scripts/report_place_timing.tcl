foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(IQC_ODB)
read_sdc $::env(IQC_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# SUMMARY AT THE SLOW CORNER

puts "Timing of [file tail $::env(IQC_ODB)] at the slow corner, [file tail $::env(IQC_SDC_FILE)]"
report_wns
report_tns
report_worst_slack -max -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# WORST PATHS BY UNIT
# A unit is the endpoint's first level of hierarchy, or its second under u_est.

proc unit_of { name } {
  set parts [split $name /]
  if { [lindex $parts 0] eq "u_est" && [llength $parts] > 2 } {
    return [join [lrange $parts 0 1] /]
  }
  return [expr {[llength $parts] > 1 ? [lindex $parts 0] : "(top)"}]
}

set paths [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 \
  -slack_max 0]
foreach path $paths {
  set endpoint [get_full_name [get_property $path endpoint]]
  set unit [unit_of $endpoint]
  set slack [get_property $path slack]
  if { ![info exists worst($unit)] } {
    set worst($unit) $path
    set count($unit) 0
    set total($unit) 0.0
  }
  incr count($unit)
  set total($unit) [expr {$total($unit) + $slack}]
}

puts [format "%-16s %9s %10s %6s  %s" unit "WNS (ps)" "TNS (ps)" paths "worst path"]
foreach unit [lsort [array names worst]] {
  set path $worst($unit)
  puts [format "%-16s %9.1f %10.1f %6d  %s -> %s" $unit [get_property $path slack] $total($unit) \
    $count($unit) [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

foreach unit [lsort [array names worst]] {
  puts "\nWorst path of $unit"
  report_checks -path_delay max -to [get_property $worst($unit) endpoint] \
    -fields {fanout cap slew} -digits 1
}
