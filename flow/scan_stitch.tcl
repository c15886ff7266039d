set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_length 600

# CHAIN PORTS BY DOMAIN
# scan_in[0] and scan_out[0] carry the clk_ring chain, 1 to 8 the always-on
# clk_core chains and 9 to 31 the PD_EST chains, whose ends leave through the
# clamps of u_iso.
set chain_ports {RING {0} AON {1 2 3 4 5 6 7 8} PD_EST {}}
for { set k 9 } { $k < 32 } { incr k } {
  dict lappend chain_ports PD_EST $k
}

# CLOCK ROOT OF A FLOP
# Follows the clock net back through clock gates to the port. Results are
# kept by net, since a clock net has thousands of pins.
proc clock_root { iterm } {
  set net [$iterm getNet]
  if { $net ne "NULL" && [dict exists $::iqc_clock_roots $net] } {
    return [dict get $::iqc_clock_roots $net]
  }
  set root [trace_clock $net]
  dict set ::iqc_clock_roots $net $root
  return $root
}

proc trace_clock { net } {
  while { $net ne "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver $other
      }
    }
    if { $driver eq "NULL" } {
      return ""
    }
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if { $input eq "NULL" } {
      set input [$gate findITerm A]
    }
    if { $input eq "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# SCAN FLOPS
set ::iqc_clock_roots [dict create]
set group [$block findGroup PD_EST]
set flops [dict create RING {} AON {} PD_EST {}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match SDF* $master] } {
    continue
  }
  if { ![string match SDFH* $master] } {
    utl::error FLW 960 "[$inst getName] ($master) is not a rising-edge scan flop."
  }
  set root [clock_root [$inst findITerm CLK]]
  if { $root eq "clk_ring" } {
    set domain RING
  } elseif { $root ne "clk_core" } {
    utl::error FLW 961 "No clock port found behind [$inst getName]."
  } elseif { [$inst getGroup] eq $group } {
    set domain PD_EST
  } else {
    set domain AON
  }
  dict lappend flops $domain $inst
}

# ORDER BY LOCATION
# Each domain is cut into as many slices across the strip as it has chains,
# with an equal share of flops in each. Inside a slice the chain runs in
# bands of 10 um, east and west in turn.
proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set band [expr {10 * $dbu}]
set chains {}
dict for {domain members} $flops {
  set ports [dict get $chain_ports $domain]
  set count [llength $ports]
  set total [llength $members]
  if { $total > $count * $max_length } {
    utl::error FLW 962 "$domain has $total scan flops, more than $count chains of $max_length."
  }
  set placed {}
  foreach inst $members {
    lappend placed [list {*}[centre $inst] $inst]
  }
  set placed [lsort -integer -index 0 $placed]
  for { set c 0 } { $c < $count } { incr c } {
    set first [expr {$c * $total / $count}]
    set last [expr {($c + 1) * $total / $count - 1}]
    set keyed {}
    foreach entry [lrange $placed $first $last] {
      lassign $entry x y inst
      set row [expr {$y / $band}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $row $along $inst]
    }
    # lsort is stable, so the second sort keeps the order along each band.
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend ordered [lindex $entry 2]
    }
    lappend chains [list [lindex $ports $c] $domain $ordered]
  }
}

# SYNCHRONIZERS
# A first stage never ends a chain and drives no other flop's scan input, so
# it is moved to stand just before its second stage.
set fixed_chains {}
foreach chain $chains {
  lassign $chain port domain members
  set names {}
  foreach inst $members {
    lappend names [$inst getName]
  }
  set firsts {}
  foreach inst $members {
    if { [string match */meta_reg [$inst getName]] } {
      lappend firsts $inst
    }
  }
  foreach inst $firsts {
    set partner [file dirname [$inst getName]]/q_reg
    set position [lsearch -exact $names $partner]
    if { $position < 0 } {
      utl::error FLW 963 "Second stage $partner of [$inst getName] is not in the same chain."
    }
    set index [lsearch -exact $members $inst]
    set members [lreplace $members $index $index]
    set names [lreplace $names $index $index]
    set position [lsearch -exact $names $partner]
    set members [linsert $members $position $inst]
    set names [linsert $names $position [$inst getName]]
  }
  lappend fixed_chains [list $port $domain $members]
}
set chains $fixed_chains

# STITCH
# SI of each flop reads the QN net of the one before, so the chain inverts at
# every flop. The ends replace the constant drivers of the scan outputs: the
# port net itself for the clk_ring and always-on chains, the clamp input for
# those of PD_EST.
proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 964 "Port $name is missing."
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net { block inst } {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $qn connect $net
  }
  return $net
}

proc constant_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# PORT BUFFERS
# The flow buffered the ports before the chains existed, and each scan
# output then took the chain's last net or a clamp output directly. In
# run15 the sign-off run found 26 scan outputs with no buffer between port
# and logic. Each scan output gets its own buffer, of the cell that the
# flow's port buffering uses, at the port. The port keeps a net of its own
# name, and the net that had that name (a clamp output, or the port's net
# before stitching) is renamed: a clamp output net named like the port, with
# the port on another net, was written out as one wire (a loop through the
# buffer in run18's netlist, on the 23 PD_EST chains).
proc buffer_port { block name k } {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set named [$block findNet $name]
  if { $named ne "NULL" } {
    $named rename "scan_out_chain_$k"
  }
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master "scan_out_buffer_$k"]
  set port_net [odb::dbNet_create $block $name]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

set old_drivers {}
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach chain [lsort -integer -index 0 $chains] {
  lassign $chain k domain members
  set previous [port_net $block "scan_in\[$k\]"]
  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $block $inst]
  }

  set out_net [port_net $block "scan_out\[$k\]"]
  set driver [constant_driver $out_net]
  if { $domain eq "PD_EST" } {
    if { $driver eq "NULL" || ![string match u_iso/* [[$driver getInst] getName]] } {
      utl::error FLW 965 "scan_out\[$k\] is not driven by a clamp of u_iso."
    }
    set clamp_input [[$driver getInst] findITerm A]
    lappend old_drivers [$clamp_input getNet]
    $clamp_input disconnect
    $clamp_input connect $previous
  } else {
    [$block findBTerm "scan_out\[$k\]"] connect $previous
    lappend old_drivers $out_net
  }

  buffer_port $block "scan_out\[$k\]" $k

  puts $report "chain $k $domain [llength $members]"
  foreach inst $members {
    puts $report "  [$inst getName]"
  }
}
close $report

# SCAN ENABLE
# Every scan flop and every clock gate takes scan_en. The tie cells that held
# SE low until now are removed with their nets.
set scan_en [port_net $block scan_en]
set enabled 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match SDF* $master] && ![string match ICG* $master] } {
    continue
  }
  set se [$inst findITerm SE]
  if { [$se getNet] eq $scan_en } {
    continue
  }
  lappend old_drivers [$se getNet]
  $se disconnect
  $se connect $scan_en
  incr enabled
}

# UNUSED CONSTANTS
# A constant net that now drives nothing goes with its tie cell or buffer,
# and so does the constant behind such a buffer.
set removed 0
set pending [lsort -unique $old_drivers]
while { [llength $pending] } {
  set next {}
  foreach net $pending {
    if { $net eq "NULL" || [llength [$net getBTerms]] } {
      continue
    }
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { $loads } {
      continue
    }
    if { $driver ne "NULL" && [[$driver getMaster] getName] ne "" } {
      foreach iterm [$driver getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
          lappend next [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
      incr removed
    }
    odb::dbNet_destroy $net
  }
  set pending [lsort -unique $next]
}

set lengths {}
foreach chain $chains {
  lappend lengths [llength [lindex $chain 2]]
}
utl::info FLW 966 "Stitched [llength $chains] scan chains of [tcl::mathfunc::min {*}$lengths]\
  to [tcl::mathfunc::max {*}$lengths] flops; $enabled SE pins on scan_en; $removed constant\
  drivers removed."
