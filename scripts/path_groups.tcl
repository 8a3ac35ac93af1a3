# Worst setup slack by group of endpoints, for the run records

foreach lib $::env(PATH_LIB_FILES) {
  read_liberty $lib
}
foreach lef $::env(PATH_LEF_FILES) {
  read_lef $lef
}
read_def $::env(PATH_LAYOUT)
source [file join [file dirname [info script]] parasitics.tcl]
set parasitics [load_parasitics $::env(PATH_SPEF) $::env(PATH_EXTRACTED_SPEF)]

# A placed layout has no clock tree yet, so its clocks stay ideal.
set placed [string match "estimated*" $parasitics]
if {!$placed} {
  set ::clock_tree_built 1
}
read_sdc $::env(PATH_SDC)
if {!$placed} {
  set_propagated_clock [all_clocks]
}
puts "groups $::env(PATH_CORNER) layout $::env(PATH_LAYOUT), parasitics $parasitics"

# Endpoints by register name
# The bit index, the row and column of a tap and the register's cell suffix
# are taken out, so that one name stands for a stage of every tap.
set limit $::env(PATH_GROUP_SLACK)
set worst [dict create]
set count [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max $limit -sort_by_slack] {
  set pin [get_full_name [get_property $path_end endpoint]]
  set group [regsub -all {\\?\[[0-9]+\\?\]} $pin {}]
  set group [regsub {\$_[A-Z_]+_?/[A-Z]+$} $group {}]
  set group [regsub {/[A-Z0-9]+$} $group {}]
  set slack [get_property $path_end slack]
  if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
    dict set worst $group $slack
  }
  dict incr count $group
}
puts [format "%-72s %9s %6s" "endpoint group" "slack ps" "ends"]
foreach {group slack} [lsort -real -stride 2 -index 1 $worst] {
  puts [format "%-72s %9.1f %6d" $group $slack [dict get $count $group]]
}

# Port paths that pass logic before their first register
proc from_ports {title ports} {
  puts "== $title"
  report_checks -path_delay max -from [get_ports $ports] -format full_clock_expanded -fields {fanout cap slew} -digits 1
}
from_ports "slot strobe, set and TX flag" {slot_strobe slot_set[*] slot_tx}
from_ports "observation valid" obs_in_valid
puts "== register read multiplexer, request address to response data"
set registers [all_registers -cells]
proc cells_named {cells pattern} {
  return [lsearch -all -inline -glob [lmap cell $cells {get_full_name $cell}] $pattern]
}
report_checks -path_delay max -from [cells_named $registers u_regs.address*] \
  -to [cells_named $registers u_regs.response_data*] -format full_clock_expanded -fields {fanout cap slew} -digits 1
puts "GROUPS DONE"
