set block [ord::get_db_block]
set group [$block findGroup PD_EST]
set region [$block findRegion PD_EST]
if { $group eq "NULL" || $region eq "NULL" } {
  utl::error FLW 950 "The PD_EST region or group is missing."
}
set region_box [lindex [$region getBoundaries] 0]
set ::iqc_region_x0 [$region_box xMin]
set ::iqc_gap_x0 [expr {$::iqc_region_x0 - round($::env(IQC_DOMAIN_GAP) * [$block getDbUnitsPerMicron])}]

# NETLIST CELLS
# The first call marks every cell that is there, so that later calls judge
# only the cells that the tools have added since. A netlist cell keeps the
# domain that the UPF gives its scope.

# The standard-cell area of that netlist, scan flops included, is kept with
# the database, because it is the area that the specification's utilization
# counts and later repair changes the netlist.
if { [odb::dbBoolProperty_find $block iqc_marked] eq "NULL" } {
  set scan_area 0.0
  foreach inst [$block getInsts] {
    odb::dbBoolProperty_create $inst iqc_netlist 1
    set master [$inst getMaster]
    if { [$master getType] ni {CORE CORE_TIELOW CORE_TIEHIGH} } {
      continue
    }
    set scan_area [expr {$scan_area + double([$master getWidth]) * [$master getHeight]}]
  }
  set dbu [$block getDbUnitsPerMicron]
  odb::dbDoubleProperty_create $block iqc_scan_area_um2 [expr {$scan_area / $dbu / $dbu}]
  odb::dbBoolProperty_create $block iqc_marked 1
}

# NEW CELLS INTO THE ESTIMATOR REGION
# Buffers and ties that the tools add join no group, and the legalizer would
# move them out of the fence. A new cell joins PD_EST when its name lies under
# u_est, or when it stands east of the always-on cells and everything that it
# drives is in PD_EST. The second test is repeated until nothing changes, so
# that buffer trees join from the leaves up. A cell that drives a port or any
# always-on cell stays always-on, and so does a buffer on the always-on side
# of a net that runs from a west port into the region (scan_in, for one), so
# that the buffers of such a net are not all pulled to the region's edge.

# A dummy load (a clock tree's balancing inverter) drives nothing, and it
# follows the cell that drives it.
proc drives_nothing { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
         && [llength [[$iterm getNet] getITerms]] > 1 } {
      return 0
    }
  }
  return 1
}

# Macros and taps inside the region are fixed and in no group.
proc fixed_in_region { inst } {
  if { ![$inst isFixed] } {
    return 0
  }
  set box [$inst getBBox]
  return [expr {[$box xMin] >= $::iqc_region_x0}]
}

proc only_estimator_loads { inst group } {
  set box [$inst getBBox]
  if { [$inst isPlaced] && ([$box xMin] + [$box xMax]) / 2 < $::iqc_gap_x0 } {
    return 0
  }
  set inside 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net eq "NULL" } {
      continue
    }
    if { [llength [$net getBTerms]] } {
      return 0
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if { $other_inst eq $inst || [drives_nothing $other_inst] } {
        continue
      }
      if { [$other_inst getGroup] ne $group && ![fixed_in_region $other_inst] } {
        return 0
      }
      set inside 1
    }
  }
  return $inside
}

set joined 0
set candidates {}
foreach inst [$block getInsts] {
  if { [$inst getGroup] ne "NULL" || [$inst isFixed] } {
    continue
  }
  if { [string match u_est/* [$inst getName]] } {
    $group addInst $inst
    incr joined
  } elseif { [odb::dbBoolProperty_find $inst iqc_netlist] eq "NULL" } {
    lappend candidates $inst
  }
}
set changed 1
while { $changed } {
  set changed 0
  set remaining {}
  foreach inst $candidates {
    if { [only_estimator_loads $inst $group] } {
      $group addInst $inst
      incr joined
      set changed 1
    } else {
      lappend remaining $inst
    }
  }
  set candidates $remaining
}

# A new buffer or inverter that is driven from PD_EST joins it too, wherever
# it stands, again from the driver down. Such cells repeat the estimator's
# outputs on their way to the isolation clamps of u_iso (the PD_EST scan
# chain ends, for one), or its gated clocks. As always-on cells they would
# have a floating input while VDD_EST is off: run13 had hold buffers in front
# of seven clamps and two clock root buffers of u_bs on the always-on side.
# Members that stand west of the region are moved into it below.
proc estimator_repeater { inst group } {
  if { ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || ![$inst isPlaced] } {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if { [$other isOutputSignal] && [[$other getInst] getGroup] eq $group } {
        return 1
      }
    }
  }
  return 0
}

set changed 1
while { $changed } {
  set changed 0
  set remaining {}
  foreach inst $candidates {
    if { [estimator_repeater $inst $group] } {
      $group addInst $inst
      incr joined
      set changed 1
    } else {
      lappend remaining $inst
    }
  }
  set candidates $remaining
}

foreach inst $candidates {
  if { ![drives_nothing $inst] } {
    continue
  }
  set driven_from_estimator 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      foreach other [[$iterm getNet] getITerms] {
        if { [$other isOutputSignal] && [[$other getInst] getGroup] eq $group } {
          set driven_from_estimator 1
        }
      }
    }
  }
  if { $driven_from_estimator } {
    $group addInst $inst
    incr joined
  }
}

# CELLS TO THE RIGHT SIDE OF THE FENCE
# Global placement leaves some cells where the legalizer cannot reach a row
# within its search window (DPL-0017): new members of PD_EST on the always-on
# side, other cells in the region or the gap, and cells over a macro or its
# halo, where there are no rows. Each is moved just past the nearest edge:
# into or out of the region, and above a history macro (they stand on the
# south edge) or beside the R store.

set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(IQC_MACRO_HALO) * $dbu)}]
set step [expr {$dbu / 2}]
set region_x0 [$region_box xMin]
set gap_x0 [expr {$region_x0 - round($::env(IQC_DOMAIN_GAP) * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set core_y0 [[$block getCoreArea] yMin]

# After routing, cells keep their places.
set moved 0
foreach inst [expr {[info exists ::iqc_keep_places] ? {} : [$block getInsts]}] {
  if { [$inst isFixed] || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set x [$box xMin]
  set y [$box yMin]
  set centre_x [expr {($x + [$box xMax]) / 2}]
  set centre_y [expr {($y + [$box yMax]) / 2}]
  if { [$inst getGroup] eq $group && $centre_x < $region_x0 } {
    set x [expr {$region_x0 + $step}]
  } elseif { [$inst getGroup] ne $group && $centre_x >= $gap_x0 } {
    set x [expr {$gap_x0 - $width - $step}]
  }
  set centre_x [expr {$x + $width / 2}]
  foreach keepout $keepouts {
    lassign $keepout lx ly ux uy
    if { $centre_x > $lx && $centre_x < $ux && $centre_y > $ly && $centre_y < $uy } {
      if { $ly <= $core_y0 } {
        set y [expr {$uy + $step}]
      } elseif { $centre_x - $lx < $ux - $centre_x } {
        set x [expr {$lx - $width - $step}]
      } else {
        set x [expr {$ux + $step}]
      }
    }
  }
  if { $x != [$box xMin] || $y != [$box yMin] } {
    $inst setLocation $x $y
    incr moved
  }
}

# SUPPLIES BY DOMAIN
# Members of PD_EST, and fixed or physical-only cells inside the region
# (macros, taps, fill), are on VDD_EST, every other cell on VDD, and all on
# VSS. Cells marked dont_touch refuse new connections, so their mark is
# lifted while they are connected.

set vdd [$block findNet VDD]
set vdd_est [$block findNet VDD_EST]
set vss [$block findNet VSS]
set on_est 0
set on_aon 0
if { $vdd ne "NULL" && $vdd_est ne "NULL" && $vss ne "NULL" } {
  foreach inst [$block getInsts] {
    set power [$inst findITerm VDD]
    set ground [$inst findITerm VSS]
    if { $power eq "NULL" || $ground eq "NULL" } {
      continue
    }
    set box [$inst getBBox]
    set physical 1
    foreach mterm [[$inst getMaster] getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        set physical 0
        break
      }
    }
    set in_region [expr {([$inst isFixed] || $physical) && [$box xMin] >= [$region_box xMin]
      && [$box xMax] <= [$region_box xMax]}]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if { [$inst getGroup] eq $group || $in_region } {
      $power connect $vdd_est
      incr on_est
    } else {
      $power connect $vdd
      incr on_aon
    }
    $ground connect $vss
    $inst setDoNotTouch $kept
  }
}

utl::info FLW 951 "PD_EST: $joined new cells joined, [llength [$group getInsts]] members,\
  $moved cells moved to the right side of a boundary, $on_est cells on VDD_EST, $on_aon on VDD."

# Every later legalization in this session works one domain at a time.
source [file join [file dirname [file normalize [info script]]] legalize.tcl]
