# The cells of PD_EST: members of its group, and the fixed cells (SRAMs, taps)
# inside its region, which join no group. scripts/estimator_cells.tcl lists the
# same set for the clamp simulation.
proc pd_est_insts { block } {
  set group [$block findGroup PD_EST]
  set region [$block findRegion PD_EST]
  if { $group eq "NULL" || $region eq "NULL" } {
    error "no PD_EST group or region in the database"
  }
  set region_box [lindex [$region getBoundaries] 0]
  set insts {}
  foreach inst [$block getInsts] {
    set inside [expr {[$inst getGroup] eq $group}]
    if { !$inside && [$inst isFixed] } {
      set box [$inst getBBox]
      set inside [expr {[$box xMin] >= [$region_box xMin] && [$box xMax] <= [$region_box xMax]}]
    }
    if { $inside } {
      lappend insts $inst
    }
  }
  return $insts
}
