# LEGALIZATION ONE DOMAIN AT A TIME
# The legalizer handles the cells of a voltage-domain group by a search of
# its own, and the region's rows refuse every other cell. On this design that
# search took about 40 minutes when it passed, and on the pipelined netlist it
# stopped with DPL-0017 on cells in parts of the region of ordinary density.
# With the group taken down, 99% of the same cells found a site within 1 um.
#
# The two domains lie side by side with a blocked gap between them, so each
# is legalized alone: the region and group are taken down, the other domain's
# cells are held FIRM where they stand, its side of the die is covered by a
# temporary hard blockage, and the region, the group and the statuses are put
# back afterwards. detailed_placement and improve_placement are wrapped so,
# wherever the flow calls them. Cells that the tools added are first given
# their domain by region.tcl.

set ::iqc_flow_dir [file dirname [file normalize [info script]]]

proc iqc_assign_domains { } {
  source [file join $::iqc_flow_dir region.tcl]
}

proc iqc_by_domain { command args } {
  iqc_assign_domains
  set block [ord::get_db_block]
  set group [$block findGroup PD_EST]
  set region [$group getRegion]
  set region_type [$region getRegionType]
  set group_type [$group getType]
  set box [lindex [$region getBoundaries] 0]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] rx0 ry0 rx1 ry1
  set die [$block getDieArea]

  set members [$group getInsts]
  set estimator {}
  set always_on {}
  foreach inst [$block getInsts] {
    if { [$inst isFixed] || ![$inst isPlaced] } {
      continue
    }
    if { [$inst getGroup] eq $group } {
      lappend estimator $inst
    } else {
      lappend always_on $inst
    }
  }
  foreach inst $members {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region

  # First the estimator, with the always-on side held and covered, then the
  # always-on cells, with the region held and covered.
  set failed ""
  foreach pass [list [list $always_on [$die xMin] $rx0] \
                     [list $estimator $rx0 [$die xMax]]] {
    lassign $pass held x0 x1
    foreach inst $held {
      $inst setPlacementStatus FIRM
    }
    set blockage [odb::dbBlockage_create $block $x0 [$die yMin] $x1 [$die yMax]]
    set result [catch { $command {*}$args } msg]
    odb::dbBlockage_destroy $blockage
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    if { $result } {
      set failed $msg
      break
    }
  }

  set region [odb::dbRegion_create $block PD_EST]
  odb::dbBox_create $region $rx0 $ry0 $rx1 $ry1
  $region setRegionType $region_type
  set group [odb::dbGroup_create $region PD_EST]
  $group setType $group_type
  foreach inst $members {
    $group addInst $inst
  }
  if { $failed ne "" } {
    error $failed
  }
}

foreach ::iqc_command { detailed_placement improve_placement } {
  if { [info commands ::iqc_${::iqc_command}_whole] eq "" } {
    rename ::$::iqc_command ::iqc_${::iqc_command}_whole
    proc ::$::iqc_command { args } "iqc_by_domain ::iqc_${::iqc_command}_whole {*}\$args"
  }
}
