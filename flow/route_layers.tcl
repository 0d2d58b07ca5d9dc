# Clock nets start on M4, above the pin layers, as in the platform's own setting.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)

# The buses are planned on M4 and M6 at up to three quarters of their tracks,
# so these layers and M7, which takes the jogs, keep a smaller reserve than the
# platform's 25%.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10

# The stage's own repair after global routing calls repair_timing_helper once the platform's cell bars
# are set again, so the helper is replaced here by the same two steps as after the tree.
source [file join [file dirname [info script]] hold_repair.tcl]
proc ::repair_timing_helper {args} {
  repair_setup_then_hold
}
