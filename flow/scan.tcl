source [file join [file dirname [info script]] icg_bypass.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# scan_replace crashes on this platform, so every plain flop that has a scan
# twin (DFFHQN to SDFH, DFFLQN to SDFL, same drive and flavour) is replaced in
# the database. Flops with an asynchronous reset have no twin and stay as they
# are, which keeps the reset synchronizers out of the chains.

set swapped 0
set scan_flops {}
set skipped {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![regsub {^DFF([HL])QN(x[123])_} [$master getName] {SDF\1\2_} twin_name] } {
    continue
  }
  set twin [$db findMaster $twin_name]
  if { $twin eq "NULL" } {
    lappend skipped [$inst getName]
    continue
  }

  # swapMaster refuses masters with other pins, so the flop is made anew under
  # its own name, in its own group, on its own nets.
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  if { $group ne "NULL" } {
    $group addInst $scan_flop
  }

  lappend scan_flops $scan_flop
  incr swapped
}

# SE AND SI UNTIL THE CHAINS ARE STITCHED
# SE is tied low, one tie cell to every 32 flops in name order, so that each
# tie net stays within one unit. A single scan_en net to all flops made the
# timing-driven placement rebuild its Steiner tree for hours. SI reads the
# flop's own output, which needs no new cell or net.

set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]
set ties 0
set scan_flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $scan_flops]
for { set first 0 } { $first < [llength $scan_flops] } { incr first 32 } {
  set group [lrange $scan_flops $first [expr {$first + 31}]]
  set scope [file dirname [[lindex $group 0] getName]]
  set prefix [expr {$scope eq "." ? "" : "$scope/"}]
  set tie [odb::dbInst_create $block $tie_master "${prefix}scan_tie_$ties"]
  set tie_net [odb::dbNet_create $block "${prefix}scan_tie_net_$ties"]
  [$tie findITerm $tie_pin] connect $tie_net
  if { [[lindex $group 0] getGroup] ne "NULL" } {
    [[lindex $group 0] getGroup] addInst $tie
  }
  foreach flop $group {
    [$flop findITerm SE] connect $tie_net
    set output [[$flop findITerm QN] getNet]
    [$flop findITerm SI] connect [expr {$output ne "NULL" ? $output : $tie_net}]
  }
  incr ties
}

if { [llength $skipped] } {
  utl::error FLW 932 "No scan twin in the libraries for: [lrange $skipped 0 9]"
}
utl::info FLW 933 "Swapped $swapped flops to their scan twins, SE tied low by $ties tie cells."

set report [open $::env(REPORTS_DIR)/2_scan_swap.txt w]
puts $report "swapped $swapped"
close $report
