# Clock skew and insertion delay of each clock at one corner

foreach lib $::env(SKEW_LIB_FILES) {
  read_liberty $lib
}
set layout $::env(SKEW_LAYOUT)
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  foreach lef $::env(SKEW_LEF_FILES) {
    read_lef $lef
  }
  read_def $layout
}
read_sdc $::env(SKEW_SDC)

# Parasitics
# The clocks are made propagated first, or the estimate leaves the clock nets
# without wires.
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] parasitics.tcl]
set parasitics [load_parasitics $::env(SKEW_SPEF) $::env(SKEW_EXTRACTED_SPEF)]

# Sinks
# Each sink's latency is taken midway between its early and late arrival, so
# that the derates of the constraints cancel and the figure is the tree's own.
set corner $::env(SKEW_CORNER)
set limit $::env(SKEW_LIMIT_PS)
set failures 0
puts "$corner layout $layout, parasitics $parasitics"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set latencies {}
  set registers {}
  set macro_latencies {}
  set macros 0
  foreach pin [all_registers -clock $name -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
      puts "$corner $name: no clock arrival at [get_full_name $pin]"
      incr failures
      continue
    }
    set latency [expr {($early + $late) / 2.0}]
    lappend latencies [list $latency [get_full_name $pin]]
    set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
    if {$master ne "NULL" && [$master isBlock]} {
      incr macros
      lappend macro_latencies $latency
    } else {
      lappend registers $latency
    }
  }
  if {[llength $latencies] == 0} {
    puts "$corner $name: no sinks"
    incr failures
    continue
  }

  set latencies [lsort -real -index 0 $latencies]
  lassign [lindex $latencies 0] earliest earliest_pin
  lassign [lindex $latencies end] latest latest_pin
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $latencies {lindex $entry 0}]] / [llength $latencies]}]
  set skew [expr {$latest - $earliest}]
  puts [format "%s %s: %d sinks, %d of them macro clock pins" $corner $name [llength $latencies] $macros]
  puts [format "%s %s: insertion delay %.1f to %.1f ps, mean %.1f ps" $corner $name $earliest $latest $mean]
  puts [format "%s %s: earliest %s, latest %s" $corner $name $earliest_pin $latest_pin]
  foreach {kind sinks} [list registers $registers "macro clock pins" $macro_latencies] {
    if {[llength $sinks] > 0} {
      set sinks [lsort -real $sinks]
      puts [format "%s %s: insertion delay at the %s %.1f to %.1f ps, mean %.1f ps" $corner $name $kind \
        [lindex $sinks 0] [lindex $sinks end] [expr {[tcl::mathop::+ {*}$sinks] / [llength $sinks]}]]
    }
  }
  if {$macros > 0 && [llength $registers] > 0} {
    set registers [lsort -real $registers]
    puts [format "%s %s: skew %.1f ps among the registers alone" $corner $name \
      [expr {[lindex $registers end] - [lindex $registers 0]}]]
  }
  puts [format "%s %s: skew %.1f ps, limit %g ps" $corner $name $skew $limit]
  if {$skew > $limit} {
    incr failures
  }
}

if {$failures == 0} {
  puts "CLOCK SKEW PASS at $corner"
} else {
  puts "CLOCK SKEW FAIL at $corner"
  exit 1
}
