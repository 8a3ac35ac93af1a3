# Timing of the routed block at both corners, on the extracted parasitics

source [file join [file dirname [info script]] hold_buffers.tcl]
set report_file $::env(REPORTS_DIR)/6_route_timing.txt
set report [open $report_file w]
foreach corner {slow fast} {
  puts $report [format "Worst slack at %s: setup %.1f ps, hold %.1f ps" $corner \
    [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}
lassign [hold_buffer_counts] hold_count on_macros
puts $report "Hold buffers $hold_count, of which on macro inputs $on_macros"
close $report

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report_file
foreach corner {slow fast} {
  report_clock_skew -corner $corner -digits 1 >> $report_file
}
report_tns -digits 1 >> $report_file
report_design_area >> $report_file
