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
