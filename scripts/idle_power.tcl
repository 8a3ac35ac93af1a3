# Standard-cell power of the idle window against the full-load window

proc annotated_share {} {
  with_output_to_variable text {report_activity_annotation}
  set annotated 0
  set unannotated -1
  foreach line [split $text "\n"] {
    if {[regexp {^\s*vcd\s+(\d+)\s*$} $line -> number]} {
      set annotated $number
    } elseif {[regexp {^\s*unannotated\s+(\d+)\s*$} $line -> number]} {
      set unannotated $number
    }
  }
  if {$unannotated < 0} {
    error "no count of unannotated pins in the annotation report:\n$text"
  }
  expr {100.0 * $annotated / max(1, $annotated + $unannotated)}
}

# Power groups of sta::design_power, four numbers each
proc standard_cell_power {} {
  set power [sta::design_power [sta::cmd_scene]]
  if {[llength $power] != 24} {
    error "unexpected power figures: $power"
  }
  set total [lindex $power 3]
  set macro [lindex $power 19]
  set pad [lindex $power 23]
  set leakage [expr {[lindex $power 2] - [lindex $power 18] - [lindex $power 22]}]
  dict create cells [expr {$total - $macro - $pad}] leakage $leakage macro $macro
}

foreach lib $::env(POWER_LIB_FILES) {
  read_liberty $lib
}
foreach lef $::env(POWER_LEF_FILES) {
  read_lef $lef
}
if {[info exists ::env(POWER_DEF)] && $::env(POWER_DEF) ne ""} {
  read_def $::env(POWER_DEF)
  set layout $::env(POWER_DEF)
} else {
  read_verilog $::env(POWER_NETLIST)
  link_design $::env(POWER_TOP)
  set layout "none, netlist $::env(POWER_NETLIST)"
}
read_sdc $::env(POWER_SDC)

# Parasitics
# The clock pins take their slews from the tree, not from an ideal clock.
set_propagated_clock [all_clocks]
if {[info exists ::env(POWER_DEF)] && $::env(POWER_DEF) ne ""} {
  source [file join [file dirname [info script]] parasitics.tcl]
  set parasitics [load_parasitics $::env(POWER_SPEF) $::env(POWER_EXTRACTED_SPEF)]
} else {
  set parasitics "none"
}
puts "layout $layout, parasitics $parasitics"

# Windows
set least_share $::env(POWER_LEAST_ANNOTATED_PCT)
foreach window {full_load idle} {
  read_vcd -scope $::env(POWER_VCD_SCOPE) $::env(POWER_[string toupper $window]_VCD)
  set share [annotated_share]
  if {$share < $least_share} {
    puts "IDLE POWER FAIL: the $window trace gives the activity of [format %.1f $share]% of the pins, under $least_share%"
    exit 1
  }
  set power($window) [standard_cell_power]
  puts [format "%-9s cells %9.4f mW, of which leakage %8.4f mW, macros %8.4f mW, pins annotated %.1f%%" \
    $window [expr {[dict get $power($window) cells] * 1e3}] [expr {[dict get $power($window) leakage] * 1e3}] \
    [expr {[dict get $power($window) macro] * 1e3}] $share]
}

set full_load [dict get $power(full_load) cells]
if {$full_load <= 0} {
  puts "IDLE POWER FAIL: no standard-cell power in the full-load window"
  exit 1
}
set ratio [expr {100.0 * [dict get $power(idle) cells] / $full_load}]
set limit $::env(POWER_IDLE_LIMIT_PCT)
if {$ratio <= $limit} {
  puts [format "IDLE POWER PASS: idle %.1f%% of full load, limit %g%%" $ratio $limit]
} else {
  puts [format "IDLE POWER FAIL: idle %.1f%% of full load, limit %g%%" $ratio $limit]
  exit 1
}
