# Parasitics and timing model of the routed block at one corner

# Only this corner's libraries are loaded, because with several corners in one
# session a fast model can take the slow clock-to-output and hide hold at the chip.
set corner $::env(VIEWS_CORNER)
foreach lib $::env(VIEWS_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
set name [[ord::get_db_block] getName]

set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODEL_SDC)
set_propagated_clock [all_clocks]

# Extraction
# The kit has one set of extraction rules, so every corner gets the same wires.
set spef_file $::env(VIEWS_DIR)/${name}_$corner.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
write_spef $spef_file
read_spef $spef_file

puts [format "Worst slack at %s, without boundary drive and load: setup %.1f ps, hold %.1f ps" $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# Timing model
write_timing_model -library_name ${name}_$corner -cell_name $name $::env(VIEWS_DIR)/${name}_$corner.lib
