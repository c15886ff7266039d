# Lists the cells of PD_EST in a database: the members of the PD_EST group,
# and the fixed cells (SRAMs, taps) that stand inside its region.
read_db $::env(IQC_ODB)
set block [ord::get_db_block]
set group [$block findGroup PD_EST]
set region [$block findRegion PD_EST]
if { $group eq "NULL" || $region eq "NULL" } {
  puts "ERROR no PD_EST group or region in $::env(IQC_ODB)"
  exit 1
}
set box [lindex [$region getBoundaries] 0]

set listing [open $::env(IQC_LISTING) w]
set count 0
foreach inst [$block getInsts] {
  set inside [expr {[$inst getGroup] eq $group}]
  if { !$inside && [$inst isFixed] } {
    set bbox [$inst getBBox]
    set inside [expr {[$bbox xMin] >= [$box xMin] && [$bbox xMax] <= [$box xMax]}]
  }
  if { $inside } {
    puts $listing [$inst getName]
    incr count
  }
}
close $listing
puts "ESTIMATOR CELLS $count"
