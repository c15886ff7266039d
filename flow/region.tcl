set block [ord::get_db_block]
set group [$block findGroup PD_EST]
set region [$block findRegion PD_EST]
if { $group eq "NULL" || $region eq "NULL" } {
  utl::error FLW 950 "The PD_EST region or group is missing."
}
set region_box [lindex [$region getBoundaries] 0]

# NEW CELLS INTO THE ESTIMATOR REGION
# Buffers and ties that the tools add join no group, and the legalizer would
# move them out of the fence. A new cell joins PD_EST when its name lies under
# u_est, or when its signal nets reach only estimator cells. The second test
# is repeated until nothing changes, so that chains of buffers join too.

proc only_estimator_loads { inst group } {
  set inside 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [llength [$net getBTerms]] } {
      return 0
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if { $other_inst eq $inst } {
        continue
      }
      if { [$other_inst getGroup] ne $group } {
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
  } else {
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

# SUPPLIES BY DOMAIN
# Members of PD_EST and fixed cells inside the region (macros, taps) are on
# VDD_EST, every other cell on VDD, and all on VSS. Cells marked dont_touch
# refuse new connections, so their mark is lifted while they are connected.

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
    set in_region [expr {[$inst isFixed] && [$box xMin] >= [$region_box xMin]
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
  $on_est cells on VDD_EST, $on_aon on VDD."
