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
