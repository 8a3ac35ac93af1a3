# Timing and checks of the placed block at the slow corner

proc lines_matching {file pattern} {
  set channel [open $file]
  set found [lsearch -all -inline -regexp [split [read $channel] "\n"] $pattern]
  close $channel
  return $found
}

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_6_place_repair_timing.odb
set block [ord::get_db_block]

# Constraints
# They are read afresh from the project's file, and any name in them that
# matches nothing stops the flow.
set sdc_log $::env(REPORTS_DIR)/3_7_constraints.log
log_begin $sdc_log
read_sdc $::env(DPD_SDC)
log_end
set unmatched [lines_matching $sdc_log {not found|does nothing|matches nothing}]
if {[llength $unmatched] > 0} {
  error "constraints that match nothing:\n[join $unmatched \n]"
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Unconstrained endpoints
set setup_report $::env(REPORTS_DIR)/3_7_check_setup.txt
check_setup -verbose > $setup_report
if {[llength [lines_matching $setup_report {^Warning}]] > 0} {
  error "check_setup is not clean, see $setup_report"
}

# Macros
# Every macro is placed inside the core, in an orientation that keeps its M4
# supply pins horizontal, and overlaps no other macro.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    error "macro $name is not placed"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    error "macro $name is in orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/3_7_check_placement.txt

# Supplies
# M8 and M9 have no resistance in the platform, which the grid check needs.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

# Timing at the slow corner
set timing_report $::env(REPORTS_DIR)/3_7_timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 1 > $timing_report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $timing_report
report_worst_slack -max -digits 1 >> $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_tns -digits 1 >> $timing_report
report_design_area >> $timing_report
puts "Worst setup slack [format %.1f [sta::worst_slack -max]] ps, total [format %.1f [sta::total_negative_slack -max]] ps"
puts "Worst hold slack [format %.1f [sta::worst_slack -min]] ps"

# Views for the checks outside the flow
write_def $::env(PLACED_DEF)
write_verilog -remove_cells {TAPCELL*} $::env(PLACED_NETLIST)
