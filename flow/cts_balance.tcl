# BRANCH BALANCE
# The estimator's branch starts at its clock gate, which the tree builder
# hangs on a leaf of the always-on tree, and its own tree is deeper than the
# always-on one. The gate is moved up the always-on tree to the buffer output
# that brings the two branches' mean latencies closest, at the slow corner.
# The clock port's own net is left out, because a wire from it to the
# boundary would slow the root buffer's input.

set block [ord::get_db_block]
set gate [$block findInst $::env(IQC_EST_CLOCK_GATE)]
if { $gate eq "NULL" } {
  utl::error FLW 974 "Estimator clock gate $::env(IQC_EST_CLOCK_GATE) is missing."
}

proc branch_means {} {
  set aon {}
  set est {}
  foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if { [string match u_est/* [get_full_name $pin]] } {
      lappend est $arrival
    } else {
      lappend aon $arrival
    }
  }
  return [list [expr {[tcl::mathop::+ {*}$aon] / [llength $aon]}] \
    [expr {[tcl::mathop::+ {*}$est] / [llength $est]}]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
lassign [branch_means] aon_mean est_mean
set difference [expr {$est_mean - $aon_mean}]
utl::info FLW 975 [format "Branch means before balance: always-on %.1f ps, estimator %.1f ps." \
  $aon_mean $est_mean]

# Taps: every buffer output from the gate's clock net up to the root buffer.
set gate_clock [$gate findITerm CLK]
set current [$gate_clock getNet]
set current_arrival [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]
set best $current
set best_residual $difference
set net $current
while { 1 } {
  set driver NULL
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    break
  }
  set arrival [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]
  set residual [expr {$difference - ($current_arrival - $arrival)}]
  if { abs($residual) < abs($best_residual) } {
    set best $net
    set best_residual $residual
  }
  set net [[[$driver getInst] findITerm A] getNet]
}

if { $best ne $current } {
  $gate_clock disconnect
  $gate_clock connect $best
  estimate_parasitics -placement
  lassign [branch_means] aon_mean est_mean
}
utl::info FLW 976 [format "Estimator clock gate on %s; branch means always-on %.1f ps,\
  estimator %.1f ps (expected difference %.1f ps)." [$best getName] $aon_mean $est_mean \
  $best_residual]
