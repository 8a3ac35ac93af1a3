# The post-placement repair reads no cell list of its own, so the barred
# cells are barred here, before it sizes and buffers.
set_dont_use $::env(DONT_USE_CELLS)

if {[env_var_equals REPAIR_LVT_FIRST 1]} {
  source [file join [file dirname [info script]] lvt_first.tcl]
  estimate_parasitics -placement
  repair_setup_lvt_first repair_timing -repair_tns 100
}
