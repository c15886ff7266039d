# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate, about 18,000 SE pins.
# repair_design buffers such a net for slew as a daisy chain: in run10 the
# chain to the estimator was 4.8 ns deep. This script builds a buffer tree
# instead, before repair_design (PRE_RESIZE_TCL): the pins of each domain are
# split by recursive bisection into groups of at most IQC_SE_LEAF_FANOUT, each
# group gets a buffer at its centre, and the buffers are grouped again, at
# most IQC_SE_FANOUT to a buffer, until one root per domain remains. The port
# drives the two roots. The estimator's buffers drive only PD_EST cells, so
# region.tcl puts them into PD_EST.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set group [$block findGroup PD_EST]
set port [$block findBTerm scan_en]
if { $port eq "NULL" || [$port getNet] eq "NULL" } {
  utl::error FLW 980 "scan_en has no net."
}
set port_net [$port getNet]
set leaf_master [[ord::get_db] findMaster $::env(IQC_SE_LEAF_BUFFER)]
set node_master [[ord::get_db] findMaster $::env(IQC_SE_BUFFER)]
if { $leaf_master eq "NULL" || $node_master eq "NULL" } {
  utl::error FLW 981 "Scan enable buffer masters not found."
}

proc se_centre { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits a list of {x y item} at the median of its longer side until each
# part holds at most limit items.
proc se_bisect { points limit } {
  if { [llength $points] <= $limit } {
    return [list $points]
  }
  set xs [lsort -integer -index 0 $points]
  set ys [lsort -integer -index 1 $points]
  set dx [expr {[lindex $xs end 0] - [lindex $xs 0 0]}]
  set dy [expr {[lindex $ys end 1] - [lindex $ys 0 1]}]
  set sorted [expr {$dx >= $dy ? $xs : $ys}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [se_bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [se_bisect [lrange $sorted $half end] $limit]]
}

set ::iqc_se_count 0
proc se_buffer { block master group loads pins } {
  set name "scan_en_tree_$::iqc_se_count"
  incr ::iqc_se_count
  set net [odb::dbNet_create $block "${name}_net"]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm Y] connect $net
  set sx 0
  set sy 0
  foreach load $loads {
    lassign $load x y item
    if { $pins } {
      $item disconnect
      $item connect $net
    } else {
      [$item findITerm A] connect $net
    }
    incr sx $x
    incr sy $y
  }
  set n [llength $loads]
  $inst setLocation [expr {$sx / $n}] [expr {$sy / $n}]
  $inst setPlacementStatus PLACED
  if { $group ne "NULL" } {
    $group addInst $inst
  }
  return [list [expr {$sx / $n}] [expr {$sy / $n}] $inst]
}

set sinks [dict create PD_EST {} AON {}]
foreach iterm [$port_net getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  set domain [expr {[[$iterm getInst] getGroup] eq $group ? "PD_EST" : "AON"}]
  dict lappend sinks $domain [list {*}[se_centre $iterm] $iterm]
}

set roots {}
set levels {}
dict for {domain points} $sinks {
  if { [llength $points] == 0 } {
    continue
  }
  set domain_group [expr {$domain eq "PD_EST" ? $group : "NULL"}]
  set limit $::env(IQC_SE_LEAF_FANOUT)
  set master $leaf_master
  set depth 0
  while { 1 } {
    set nodes {}
    foreach part [se_bisect $points $limit] {
      lappend nodes [se_buffer $block $master $domain_group $part [expr {$depth == 0}]]
    }
    incr depth
    set points $nodes
    set limit $::env(IQC_SE_FANOUT)
    set master $node_master
    if { [llength $nodes] == 1 } {
      break
    }
  }
  lappend roots [lindex $points 0 2]
  lappend levels "$domain $depth levels"
}
foreach root $roots {
  [$root findITerm A] connect $port_net
}
utl::info FLW 982 "scan_en tree: $::iqc_se_count buffers, [join $levels {, }];\
  the port drives [llength $roots] roots."
