# Global routing layers and capacity

# M6 is the only horizontal layer that crosses the macro rows and the store
# macros' pin edges, where no cell pins take room, so it keeps more of its
# tracks than the layers below it.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M5 0.25
set_global_routing_layer_adjustment M6-$::env(MAX_ROUTING_LAYER) 0.15
if {[info exists ::env(M6_ADJUSTMENT)]} {
  set_global_routing_layer_adjustment M6 $::env(M6_ADJUSTMENT)
}
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

if {[env_var_equals REPAIR_LVT_FIRST 1]} {
  source [file join [file dirname [info script]] lvt_first.tcl]
  lvt_first_wrap_helper
}
