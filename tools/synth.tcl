# Synthesis of dpd at the slow corner, run by gatesyn

set_thread_count $::env(SYNTH_THREADS)

# Libraries
# Standard cells come first because the first library sets the units.
foreach lib $::env(SYNTH_LIB_FILES) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEF_FILES) {
  read_lef $lef
}
flow_source $::env(SYNTH_SET_RC)
set_dont_use $::env(SYNTH_DONT_USE)

# Sources
set rtl_options [list -top $::env(DESIGN_TOP)]
foreach dir $::env(RTL_INCLUDES) {
  lappend rtl_options -include $dir
}
foreach parameter $::env(RTL_PARAMETERS) {
  lappend rtl_options -parameter $parameter
}
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)

# Register and polarity rules
# Registers keep their names and polarity so that equivalence and the register
# checks of sign-off can pair them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Hierarchy
# Modules are kept only to name their cells: logic is still optimised across
# their borders, and the netlist is written flat with each cell under the path
# of its module, which the floorplan uses to place the units.
set_keep_hierarchy -all -across

# Constraints
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)

# Instantiated clock gates
# The filter warns that registers have no cell yet. It is meant for the ICG
# cells, which the RTL places by hand, and finds all of them.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES)

# Results
report_results > $::env(SYNTH_REPORTS)/synth_results.txt
report_estimate -path_count 4 > $::env(SYNTH_REPORTS)/synth_estimate.txt
report_cell_usage -flat > $::env(SYNTH_REPORTS)/synth_cells.txt
report_checks -path_count 20 > $::env(SYNTH_REPORTS)/synth_paths.txt
write_register_record $::env(SYNTH_REPORTS)/synth_registers.tsv
write_netlist -flat -paths $::env(SYNTH_NETLIST)
