# Floorplan written out for the layout checks
write_def $::env(RESULTS_DIR)/2_floorplan.def
