# Parasitics and timing model of the routed block at one corner, in one mode

# Only this corner's libraries are loaded, because with several corners in one
# session a fast model can take the slow clock-to-output and hide hold at the chip.
# Each mode has a session of its own too, so that no constraint of the other
# mode is left behind.
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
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
if {$::env(VIEWS_EXTRACT)} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
  write_spef $spef_file
}
read_spef $spef_file

puts [format "Worst slack of %s at %s, without boundary drive and load: setup %.1f ps, hold %.1f ps" $mode $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# Port paths through the SRAM macros
# The chip's derate for the models rests on there being none, because the
# macros carry twice the derate of the cells.
set macros [get_cells -filter is_memory]
set macro_paths [concat [find_timing_paths -from [all_inputs] -to $macros -group_path_count 100] \
                   [find_timing_paths -from $macros -to [all_outputs] -group_path_count 100]]
puts "Port paths through the [llength $macros] SRAM macros, $mode at $corner: [llength $macro_paths]"

# Timing model
set model ${name}_${mode}_$corner
set lib_file $::env(VIEWS_DIR)/$model.lib
write_timing_model -library_name $model -cell_name $name $lib_file

# Mode and clocks in the library comment
# The models of both modes have the same arcs, and Liberty has no place for a
# clock period, so the comment records them for the read-back.
set periods [lmap clock [all_clocks] { format "%s %.10g ps" [get_property $clock name] [get_property $clock period] }]
set comment "[file tail $::env(VIEWS_SDC)] at $corner: [join $periods {, }]"
set channel [open $lib_file]
set text [read $channel]
close $channel
set empty_comment {comment : "";}
set at [string first $empty_comment $text]
if {$at < 0} {
  error "$lib_file has no empty library comment to fill"
}
set channel [open $lib_file w]
puts -nonewline $channel [string replace $text $at [expr {$at + [string length $empty_comment] - 1}] "comment : \"$comment\";"]
close $channel
puts "Model $model: $comment"
