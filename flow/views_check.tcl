# Read-back of the hand-off views

set design $::env(VIEWS_DESIGN)
set folder $::env(VIEWS_DIR)
set corners $::env(VIEWS_CORNERS)
set modes $::env(VIEWS_MODES)
set faults {}

# Runs a read of one view, and keeps its error as a fault
proc read_back {view script} {
  global faults
  if {[catch {uplevel #0 $script} message]} {
    lappend faults "$view is not read back: $message"
    return 0
  }
  return 1
}

# Figures of a timing model
# Each table gives its first entry, at the smallest slew and load. Keys of the
# form "port type" hold the worst over the port's pins and both groups of an
# arc, "* type" the worst over the block, and "pin type table group" the entry
# itself, where the group with an sdf_cond holds the early times.
proc liberty_figures {file} {
  set figures {}
  set pin ""
  set type ""
  set table ""
  set group late
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*library\s*\(\s*"?([^")]+)"?\s*\)} $line -> library]} {
      dict set figures library $library
      continue
    }
    foreach attribute {comment nom_voltage nom_temperature} {
      if {![dict exists $figures $attribute] && [regexp "^\\s*$attribute\\s*:\\s*\"?(\[^\";\]*)\"?\\s*;" $line -> value]} {
        dict set figures $attribute $value
      }
    }
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} continue
    if {[regexp {^\s*timing\s*\(} $line]} {
      set group late
      continue
    }
    if {[regexp {^\s*sdf_cond\s*:} $line]} {
      set group early
      continue
    }
    if {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} continue
    if {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(} $line -> table]} continue
    if {$table ne "" && [regexp {values\(\s*"\s*([-+0-9.eE]+)} $line -> value]} {
      set base [regsub {\[\d+\]$} $pin {}]
      set keys [list "$base $type"]
      if {$base ne "scan_en"} {
        lappend keys "* $type"
      }
      foreach key $keys {
        if {![dict exists $figures $key] || $value > [dict get $figures $key]} {
          dict set figures $key $value
        }
      }
      dict set figures "$pin $type $table $group" $value
      set table ""
    }
  }
  close $channel
  return $figures
}

# Nominal voltage and temperature of a kit library, which a model takes from
# the first library of its session
proc kit_nominal {file} {
  set channel [open $file rb]
  if {[file extension $file] eq ".gz"} {
    zlib push gunzip $channel
  }
  set nominal {}
  while {[dict size $nominal] < 2 && [gets $channel line] >= 0} {
    if {[regexp {^\s*(nom_voltage|nom_temperature)\s*:\s*([-0-9.eE+]+)} $line -> attribute value]} {
      dict set nominal $attribute $value
    }
  }
  close $channel
  return $nominal
}

# Design-wide cell derates of a mode's constraints
proc cell_derates {sdc} {
  set derates {}
  set channel [open $sdc]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-cell_delay\s*$} $line -> edge value]} {
      dict set derates $edge $value
    }
  }
  close $channel
  return $derates
}

# Files present
set models {}
foreach mode $modes {
  foreach corner $corners {
    lappend models ${design}_${mode}_$corner
  }
}
set views [list $design.gds $design.lef $design.v $design.sdc ${design}_derate.tcl]
foreach corner $corners {
  lappend views ${design}_$corner.spef
}
foreach model $models {
  lappend views $model.lib
}
set present {}
foreach view $views {
  set path [file join $folder $view]
  if {![file isfile $path]} {
    lappend faults "$view is missing"
  } elseif {[file size $path] == 0} {
    lappend faults "$view is empty"
  } else {
    lappend present $view
  }
}
if {"$design.gds" in $present && [file size $folder/$design.gds] != [file size $::env(VIEWS_GDS)]} {
  lappend faults "$design.gds differs in size from $::env(VIEWS_GDS)"
}

# Kit and abstract
# The layout database takes LEF only before the first link, so every LEF is
# read here.
foreach lef $::env(VIEWS_LEF_FILES) {
  read_lef $lef
}
set abstract_read 0
if {"$design.lef" in $present} {
  set abstract_read [read_back $design.lef "read_lef $folder/$design.lef"]
}

# Derates at the chip
# A chip of one model instance times a clock-to-output and an input arc with
# its own design-wide derate, then with the derate file as well, then with the
# file alone. With the file, the clock-to-output arc must take exactly the
# block's cell derate and the checks none. The chip places the abstract with
# the model, before the block's netlist is read, because the netlist's module
# would take the place of the model's cell at every later link.
set chip_model [lindex $models 0]
set chip_derate 0.05
set chip_period 1000
set chip_rows {
  "clock-to-output late, tx_out_valid"  out_late   "tx_out_valid rising_edge cell_rise late"
  "clock-to-output early, tx_out_valid" out_early  "tx_out_valid rising_edge cell_rise early"
  "setup, tx_in_valid"                  setup      "tx_in_valid setup_rising rise_constraint late"
  "hold, tx_in_valid"                   hold       "tx_in_valid hold_rising rise_constraint late"
}
set chip_columns {model chip "chip and file" "file alone"}
set chip {}
set loaded {}

proc chip_figures {period} {
  set output [get_pins u_block/tx_out_valid]
  set input [get_pins u_block/tx_in_valid]
  set arrival [get_property $input arrival_max_rise]
  return [dict create \
    out_late [get_property $output arrival_max_rise] \
    out_early [get_property $output arrival_min_rise] \
    setup [expr {$period - [get_property $input slack_max_rise] - $arrival}] \
    hold [expr {[get_property $input arrival_min_rise] - [get_property $input slack_min_rise]}]]
}

# One derate file serves every mode, so the modes' cell derates must agree.
set block_derates [cell_derates $::env(VIEWS_SDC_[lindex $modes 0])]
foreach mode [lrange $modes 1 end] {
  if {[cell_derates $::env(VIEWS_SDC_$mode)] ne $block_derates} {
    lappend faults "[file tail $::env(VIEWS_SDC_$mode)] has other cell derates than [file tail $::env(VIEWS_SDC_[lindex $modes 0])]"
  }
}
if {"$chip_model.lib" ni $present || "${design}_derate.tcl" ni $present} {
  lappend faults "the derates at the chip are not tried, because $chip_model.lib or ${design}_derate.tcl is missing"
} elseif {[dict size $block_derates] != 2} {
  lappend faults "$::env(VIEWS_SDC_[lindex $modes 0]) has no design-wide early and late cell derate"
} elseif {[read_back $chip_model.lib "read_liberty $folder/$chip_model.lib"]} {
  lappend loaded $chip_model
  set figures [liberty_figures $folder/$chip_model.lib]
  foreach {label figure key} $chip_rows {
    if {![dict exists $figures $key]} {
      lappend faults "$chip_model.lib has no table for $key"
    } else {
      dict set chip model $figure [dict get $figures $key]
    }
  }

  set chip_netlist $::env(RESULTS_DIR)/chip.v
  set channel [open $chip_netlist w]
  puts $channel "module chip (clk, tx_in_valid, tx_out_valid);"
  puts $channel "  input clk;"
  puts $channel "  input tx_in_valid;"
  puts $channel "  output tx_out_valid;"
  puts $channel "  $design u_block (.clk(clk), .tx_in_valid(tx_in_valid), .tx_out_valid(tx_out_valid));"
  puts $channel "endmodule"
  close $channel

  if {[dict exists $chip model] && [dict size [dict get $chip model]] == [llength $chip_rows] / 3 &&
      [read_back chip.v "read_verilog $chip_netlist; link_design chip"]} {
    create_clock -name clk -period $chip_period [get_ports clk]
    set_propagated_clock [all_clocks]
    set_input_delay 0 -clock clk [get_ports tx_in_valid]

    set_timing_derate -early -cell_delay -cell_check -net_delay [expr {1 - $chip_derate}]
    set_timing_derate -late -cell_delay -cell_check -net_delay [expr {1 + $chip_derate}]
    dict set chip chip [chip_figures $chip_period]
    if {[read_back ${design}_derate.tcl "source $folder/${design}_derate.tcl"]} {
      dict set chip "chip and file" [chip_figures $chip_period]
    }
    unset_timing_derate
    if {[read_back ${design}_derate.tcl "source $folder/${design}_derate.tcl"]} {
      dict set chip "file alone" [chip_figures $chip_period]
    }
  }
}

# With the file, the block's own cell derate on clock-to-output and the model's checks
if {[dict exists $chip "file alone"] && [dict exists $chip "chip and file"]} {
  set expected [dict create \
    out_late [expr {[dict get $block_derates late] * [dict get $chip model out_late]}] \
    out_early [expr {[dict get $block_derates early] * [dict get $chip model out_early]}] \
    setup [dict get $chip model setup] \
    hold [dict get $chip model hold]]
  foreach {label figure key} $chip_rows {
    foreach column {"chip and file" "file alone"} {
      set value [dict get $chip $column $figure]
      if {abs($value - [dict get $expected $figure]) > 0.02} {
        lappend faults [format "%s with %s, on a chip %s its own derate: %s is %.2f ps, not %.2f ps" $chip_model \
          ${design}_derate.tcl [expr {$column eq "file alone" ? "without" : "with"}] $label $value [dict get $expected $figure]]
      }
    }
  }
  # The chip's own derate must move the checks, or the file is not put to the test.
  foreach figure {setup hold} {
    if {abs([dict get $chip chip $figure] - [dict get $chip model $figure]) <= 0.02} {
      lappend faults "$chip_model: the chip's own derate leaves $figure unchanged, so the derate file is not tried"
    }
  }
}

# Netlist, constraints and parasitics
foreach lib $::env(VIEWS_LIB_FILES_SS) {
  read_liberty $lib
}
set linked 0
if {"$design.v" in $present} {
  set linked [read_back $design.v "read_verilog $folder/$design.v; link_design $design"]
}
if {$linked} {
  if {"$design.sdc" in $present} {
    read_back $design.sdc "read_sdc $folder/$design.sdc"
  }
  foreach corner $corners {
    if {"${design}_$corner.spef" in $present} {
      read_back ${design}_$corner.spef "read_spef $folder/${design}_$corner.spef"
    }
  }
}

# Clock periods of each mode, from its constraints
set ::clock_tree_built 1
set mode_periods {}
foreach mode $modes {
  set sdc $::env(VIEWS_SDC_$mode)
  if {!$linked} {
    lappend faults "[file tail $sdc] is not read, because the netlist is not linked"
  } elseif {[read_back [file tail $sdc] "read_sdc $sdc"]} {
    foreach clock [all_clocks] {
      dict set mode_periods $mode [get_property $clock name] [get_property $clock period]
    }
  }
}

# Abstract
# Its signal pins must be the netlist's ports, and every layer up to the top
# routing layer must be closed over the whole block.
if {$abstract_read} {
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    lappend faults "$design.lef holds no macro $design"
  } else {
    set signal_pins {}
    set supply_pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supply_pins [$mterm getName]
      } else {
        lappend signal_pins [$mterm getName]
      }
    }
    if {$linked} {
      set ports [lmap bterm [[ord::get_db_block] getBTerms] { $bterm getName }]
      if {[lsort $signal_pins] ne [lsort $ports]} {
        lappend faults "$design.lef has [llength $signal_pins] signal pins for the netlist's [llength $ports] ports, or other names"
      }
    }
    if {[lsort $supply_pins] ne {VDD VSS}} {
      lappend faults "$design.lef has supply pins {$supply_pins}"
    }

    set closed {}
    foreach box [$master getObstructions] {
      if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
        lappend closed [[$box getTechLayer] getName]
      }
    }
    foreach layer [[[ord::get_db] getTech] getLayers] {
      if {[$layer getType] ne "ROUTING"} continue
      if {[$layer getName] ni $closed} {
        lappend faults "$design.lef leaves [$layer getName] open"
      }
      if {[$layer getName] eq $::env(MAX_ROUTING_LAYER)} break
    }
    puts "Abstract: [llength $signal_pins] signal pins, supply pins $supply_pins, closed on $closed"
  }
}

# Timing models
# Each model must name its mode and corner, record the clock periods of its
# mode's constraints, and take the nominal conditions of its corner's libraries.
set rows {
  "clock-to-output, every output"  "* rising_edge"
  "clock-to-output, tx_out_data"   "tx_out_data rising_edge"
  "clock-to-output, scan_out"      "scan_out rising_edge"
  "setup, every input"             "* setup_rising"
  "setup, tx_in_data"              "tx_in_data setup_rising"
  "setup, scan_in"                 "scan_in setup_rising"
  "hold, every input"              "* hold_rising"
  "clk insertion, latest"          "clk max_clock_tree_path"
}
set worst {}
set scan_enable {}
foreach mode $modes {
  set sdc_name [file tail $::env(VIEWS_SDC_$mode)]
  foreach corner $corners {
    set model ${design}_${mode}_$corner
    set view $model.lib
    if {$view ni $present} continue
    if {$model ni $loaded} {
      if {![read_back $view "read_liberty $folder/$view"]} continue
      lappend loaded $model
    }
    if {[llength [get_lib_cells -quiet $model/$design]] != 1} {
      lappend faults "$view holds no cell $model/$design"
      continue
    }
    set figures [liberty_figures $folder/$view]
    foreach type {setup_rising hold_rising} {
      if {[dict exists $figures "scan_en $type"]} {
        dict set scan_enable $mode $corner $type [dict get $figures "scan_en $type"]
      }
    }

    if {![dict exists $figures comment] ||
        ![regexp {^(\S+) at (\S+): (.*)$} [dict get $figures comment] -> model_sdc model_corner clock_text]} {
      lappend faults "$view records no constraints and clocks in its comment"
    } else {
      if {$model_sdc ne $sdc_name || $model_corner ne $corner} {
        lappend faults "$view was written from $model_sdc at $model_corner, not from $sdc_name at $corner"
      }
      set model_periods {}
      foreach {-> clock period} [regexp -all -inline {(\w+) ([-0-9.eE+]+) ps} $clock_text] {
        dict set model_periods $clock $period
      }
      if {[dict exists $mode_periods $mode]} {
        set periods [dict get $mode_periods $mode]
        if {[lsort [dict keys $model_periods]] ne [lsort [dict keys $periods]]} {
          lappend faults "$view has the clocks {[dict keys $model_periods]}, and $sdc_name {[dict keys $periods]}"
        }
        dict for {clock period} $periods {
          if {[dict exists $model_periods $clock] && abs([dict get $model_periods $clock] - $period) > 0.001} {
            lappend faults "$view was written with $clock at [dict get $model_periods $clock] ps, not the [format %.10g $period] ps of $sdc_name"
          }
        }
      }
    }

    set kit [kit_nominal [lindex $::env(VIEWS_LIB_FILES_$corner) 0]]
    foreach attribute {nom_voltage nom_temperature} {
      if {![dict exists $figures $attribute] || ![dict exists $kit $attribute]} {
        lappend faults "$view or the libraries at $corner give no $attribute"
      } elseif {[dict get $figures $attribute] != [dict get $kit $attribute]} {
        lappend faults "$view has $attribute [dict get $figures $attribute], and the libraries at $corner [dict get $kit $attribute]"
      }
    }

    foreach {label key} $rows {
      if {![dict exists $figures $key]} {
        lappend faults "$view has no $key arc"
        continue
      }
      dict set worst $mode $corner $key [dict get $figures $key]
    }
  }
}

set line [format %-32s "Worst figure (ps)"]
foreach mode $modes {
  foreach corner $corners {
    append line [format %11s "$mode $corner"]
  }
}
puts $line
foreach {label key} $rows {
  set line [format %-32s $label]
  foreach mode $modes {
    foreach corner $corners {
      append line [format %11s [expr {[dict exists $worst $mode $corner $key] ? [dict get $worst $mode $corner $key] : "-"}]]
    }
  }
  puts $line
}

if {[dict exists $chip model]} {
  puts [format "%-38s%15s%15s%15s%15s" "Chip timing of $chip_model (ps)" {*}$chip_columns]
  foreach {label figure key} $chip_rows {
    set line [format %-38s $label]
    foreach column $chip_columns {
      append line [format %15s [expr {[dict exists $chip $column $figure] ? [format %.2f [dict get $chip $column $figure]] : "-"}]]
    }
    puts $line
  }
}

# Corners apart
# A fast view written beside the slow libraries takes the slow clock-to-output.
set clock_to_output "* rising_edge"
set setup "* setup_rising"
foreach mode $modes {
  set complete 1
  foreach corner $corners {
    if {![dict exists $worst $mode $corner $clock_to_output] || ![dict exists $worst $mode $corner $setup]} {
      set complete 0
    }
  }
  if {!$complete} {
    lappend faults "the $mode views at $corners cannot be compared"
    continue
  }
  foreach slower [lrange $corners 0 end-1] faster [lrange $corners 1 end] {
    if {[dict get $worst $mode $slower $clock_to_output] <= [dict get $worst $mode $faster $clock_to_output]} {
      lappend faults "$mode clock-to-output at $slower is not above $faster's"
    }
  }
  if {[dict get $worst $mode [lindex $corners 0] $setup] == [dict get $worst $mode [lindex $corners end] $setup]} {
    lappend faults "$mode setup at [lindex $corners 0] equals [lindex $corners end]'s"
  }
}

# Modes alike
# A case analysis on the scan enable would disable no other port arc, because
# the scan flops' checks have no condition on it. So the two modes' models of
# one corner and database must agree in every port arc but scan_en's, which
# is checked on its own below.
foreach corner $corners {
  foreach {label key} [list clock-to-output $clock_to_output setup $setup hold "* hold_rising"] {
    set values {}
    foreach mode $modes {
      if {[dict exists $worst $mode $corner $key]} {
        lappend values [dict get $worst $mode $corner $key]
      }
    }
    if {[llength $values] == [llength $modes] && [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] > 1.0} {
      lappend faults "the worst $label at $corner differs between [join $modes { and }]: [join $values { against }] ps"
    }
  }
}

# Scan enable
# The shift constraints time scan_en, so every shift model has its setup and
# hold arcs. The functional constraints hold it at 0, so no functional model
# has one.
foreach corner $corners {
  foreach mode $modes {
    set view ${design}_${mode}_$corner.lib
    if {$view ni $present} continue
    foreach type {setup_rising hold_rising} {
      set timed [dict exists $scan_enable $mode $corner $type]
      if {$mode eq "shift" && !$timed} {
        lappend faults "$view has no scan_en $type arc"
      } elseif {$mode ne "shift" && $timed} {
        lappend faults "$view has a scan_en $type arc, which its constraints rule out"
      } elseif {$timed} {
        puts [format "scan_en %s at %s in %s: %s ps" $type $corner $mode [dict get $scan_enable $mode $corner $type]]
      }
    }
  }
}

if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "VIEWS FAIL: $fault"
  }
  error "[llength $faults] faults in the views in $folder"
}
puts "VIEWS PASS: [llength $views] views in $folder"
