# Repair buffers added at global route get their domain before each
# legalization (flow/legalize.tcl).
source [file join [file dirname [file normalize [info script]]] region.tcl]

# ROUTING RESOURCES
# Signals use M2 to M7. M2 and M3 lose more to the cells' pins and the rails'
# vias, so the router sees less of them.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# REPAIR LIMIT
# In run11 the hold repair at global route brought the worst hold from
# -52.1 to -17.0 ps within 280 iterations and the total from -10,980 to
# -290 ps within 1,000; over the next 320 iterations it added 339 buffers
# and the total stayed at -284.2 ps. repair_timing in this stage therefore
# gets -max_iterations IQC_ROUTE_REPAIR_ITERATIONS; what it leaves is for
# the ECO stage on the routed database. Run13 showed that the option does
# not bound the hold phase: its hold repair went past 1,480 iterations (at
# -5.8 ps and -36.2 ps total, still improving). A bound on hold is still to
# be found.
if { [info commands ::iqc_repair_timing_whole] eq "" } {
  rename ::repair_timing ::iqc_repair_timing_whole
  proc ::repair_timing { args } {
    ::iqc_report_long_nets
    ::iqc_repair_timing_whole -max_iterations $::env(IQC_ROUTE_REPAIR_ITERATIONS) {*}$args
  }
}

# SETUP MARGIN
# The routed extraction read setup 18 ps (run18) and 35 ps (run19) worse
# than the global route's estimate after its repair, on long nets such as
# a 74-load net from the configuration registers into u_rstore, whose
# slew rose from under the repair's target to 305 ps (runs/route-4.rst).
# The repair at this stage therefore aims at IQC_ROUTE_SETUP_MARGIN; the
# clock tree stage keeps SETUP_SLACK_MARGIN.
set ::env(SETUP_SLACK_MARGIN) $::env(IQC_ROUTE_SETUP_MARGIN)

# HOLD MARGIN
# Hold at FF read up to 10.3 ps worse after routing than at this stage's
# estimate: run19's register file input u_est/u_qr/u_rstore/u_sram
# wdata_in[14] passed the 10 ps margin here and read -0.3 ps in sign-off,
# and the routed database had 18 endpoints under 5 ps (93 in run18)
# (runs/route-4.rst). Hold buffers cannot be added after routing (the
# incremental detailed route did not converge), so the repair at this
# stage aims at IQC_ROUTE_HOLD_MARGIN; the clock tree stage keeps
# HOLD_SLACK_MARGIN.
set ::env(HOLD_SLACK_MARGIN) $::env(IQC_ROUTE_HOLD_MARGIN)

# LONG HIGH-FANOUT NETS
# Run19's u_est/u_qr/net8570 (74 loads on one BUFx10, whose loads lie 15
# to 24 um from it) read 237 ps (slow) and 254 ps (fast) of slew at its
# farthest load at this stage's estimate, under repair_design's target of
# 256 ps (320 ps and SLEW_MARGIN), and 305, 322 and 345 ps at SS, TT and FF
# after routing, over the limit at TT and FF. A fanout limit on every net
# cost 61 ps of setup (run20b). After the flow's repair_design, each
# signal net with at least IQC_ROUTE_SPLIT_LOADS loads whose worst load
# slew (either corner) exceeds IQC_ROUTE_SPLIT_SLEW ps is repaired again
# with IQC_ROUTE_SPLIT_MARGIN percent of slew margin. The nets and their
# slews before and after are logged (FLW-1019, FLW-1020).
proc ::iqc_sta_net { name } {
  return [get_nets [string map {[ \\[ ] \\]} $name]]
}

proc ::iqc_load_pins { name } {
  set pins {}
  foreach pin [get_pins -of_objects [::iqc_sta_net $name]] {
    if { [get_property $pin is_hierarchical] } { continue }
    if { [get_property $pin direction] ne "input" } { continue }
    lappend pins [get_full_name $pin]
  }
  return $pins
}

# The worst slew over the given pins, wherever they are connected now.
proc ::iqc_worst_slew { pin_names } {
  set worst 0.0
  foreach name $pin_names {
    set slew [get_property [get_pins [string map {[ \\[ ] \\]} $name]] slew_max]
    if { $slew > $worst } { set worst $slew }
  }
  return $worst
}

proc ::iqc_repair_long_nets { } {
  set block [ord::get_db_block]
  set picked {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "SIGNAL" } { continue }
    set loads 0
    foreach it [$net getITerms] {
      if { [$it isInputSignal] } { incr loads }
    }
    if { $loads < $::env(IQC_ROUTE_SPLIT_LOADS) } { continue }
    set pins [::iqc_load_pins [$net getName]]
    set slew [::iqc_worst_slew $pins]
    if { $slew > $::env(IQC_ROUTE_SPLIT_SLEW) } {
      lappend picked [list [$net getName] $pins $slew]
    }
  }
  set cells_before [llength [$block getInsts]]
  foreach entry $picked {
    lassign $entry name pins slew
    utl::info FLW 1019 "Long net $name: [llength $pins] loads, worst load slew [format %.1f $slew] ps."
    rsz::repair_net_cmd [::iqc_sta_net $name] 0 $::env(IQC_ROUTE_SPLIT_MARGIN) 0
  }
  set ::iqc_long_nets $picked
  utl::info FLW 1021 "Long nets: [llength $picked] repaired,\
    [expr {[llength [$block getInsts]] - $cells_before}] cells added."
}

# The repaired nets' figures on the flow's global route estimate, which it
# makes again after the incremental route that follows repair_design; read
# at the start of the timing repair.
proc ::iqc_report_long_nets { } {
  if { ![info exists ::iqc_long_nets] } { return }
  foreach entry $::iqc_long_nets {
    lassign $entry name pins slew
    utl::info FLW 1020 "Long net $name after repair: worst slew at its former loads\
      [format %.1f [::iqc_worst_slew $pins]] ps (was [format %.1f $slew] ps)."
  }
  unset ::iqc_long_nets
}

if { [info commands ::iqc_repair_design_whole] eq "" } {
  rename ::repair_design ::iqc_repair_design_whole
  proc ::repair_design { args } {
    ::iqc_repair_design_whole {*}$args
    ::iqc_repair_long_nets
  }
}
