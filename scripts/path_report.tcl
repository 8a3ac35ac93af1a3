# Worst paths of one mode at one corner, for the run records

foreach lib $::env(PATH_LIB_FILES) {
  read_liberty $lib
}
foreach lef $::env(PATH_LEF_FILES) {
  read_lef $lef
}
read_def $::env(PATH_LAYOUT)
source [file join [file dirname [info script]] parasitics.tcl]
set parasitics [load_parasitics $::env(PATH_SPEF) $::env(PATH_EXTRACTED_SPEF)]

# The port delays refer to the clock's mean arrival at the registers, which
# the constraints measure on the built tree once its wires are loaded.
set ::clock_tree_built 1
read_sdc $::env(PATH_SDC)
set_propagated_clock [all_clocks]

set corner $::env(PATH_CORNER)
set mode $::env(PATH_MODE)
puts "$mode $corner layout $::env(PATH_LAYOUT), parasitics $parasitics"

# Macro pins
set macros [get_cells -filter "ref_name =~ fakeram*"]
if {[llength $macros] != 10} {
  puts "PATHS FAIL: [llength $macros] macros found, not 10"
  exit 1
}
set macro_inputs {}
set macro_outputs {}
foreach pin [get_pins -of_objects $macros] {
  set direction [get_property $pin direction]
  set name [get_property $pin lib_pin_name]
  if {$direction eq "input" && $name ne "clk"} {
    lappend macro_inputs $pin
  } elseif {$direction eq "output"} {
    lappend macro_outputs $pin
  }
}

proc report {title args} {
  puts "== $title"
  report_checks {*}$args -format full_clock_expanded -fields {fanout cap slew} -digits 1
}

report "worst setup path" -path_delay max
report "worst hold path" -path_delay min
report "worst setup path into an SRAM macro" -path_delay max -to $macro_inputs
report "worst setup path out of an SRAM macro" -path_delay max -through $macro_outputs
report "worst hold path into an SRAM macro" -path_delay min -to $macro_inputs

# Scan enable, timed in the shift mode alone
if {$mode eq "shift"} {
  foreach delay {max min} {
    if {[llength [find_timing_paths -from [get_ports scan_en] -path_delay $delay]] == 0} {
      puts "PATHS FAIL: no $delay path from scan_en in the shift mode"
      exit 1
    }
  }
  report "latest path from scan_en" -path_delay max -from [get_ports scan_en]
  report "earliest path from scan_en" -path_delay min -from [get_ports scan_en]
}
puts "PATHS DONE"
