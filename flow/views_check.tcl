# Read-back of the hand-off views

set design $::env(VIEWS_DESIGN)
set folder $::env(VIEWS_DIR)
set corners $::env(VIEWS_CORNERS)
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

# Files present
set views [list $design.gds $design.lef $design.v $design.sdc]
foreach corner $corners {
  lappend views ${design}_$corner.lib ${design}_$corner.spef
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

# Netlist, constraints and parasitics
foreach lef $::env(VIEWS_LEF_FILES) {
  read_lef $lef
}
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

# Abstract
# Its signal pins must be the netlist's ports, and every layer up to the top
# routing layer must be closed over the whole block.
if {"$design.lef" in $present && [read_back $design.lef "read_lef $folder/$design.lef"]} {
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
# Figures are each table's first entry, at the smallest slew and load, and
# the worst over the pins of a port or of the block.
proc liberty_figures {file} {
  set figures {}
  set pin ""
  set type ""
  set table ""
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} continue
    if {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} continue
    if {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(} $line -> table]} continue
    if {$table ne "" && [regexp {values\(\s*"\s*([-+0-9.eE]+)} $line -> value]} {
      foreach key [list "[regsub {\[\d+\]$} $pin {}] $type" "* $type"] {
        if {![dict exists $figures $key] || $value > [dict get $figures $key]} {
          dict set figures $key $value
        }
      }
      set table ""
    }
  }
  close $channel
  return $figures
}

set rows {
  "clock-to-output, every output"  "* rising_edge"
  "clock-to-output, tx_out_data"   "tx_out_data rising_edge"
  "setup, every input"             "* setup_rising"
  "setup, tx_in_data"              "tx_in_data setup_rising"
  "hold, every input"              "* hold_rising"
  "clk insertion, latest"          "clk max_clock_tree_path"
}
set worst {}
foreach corner $corners {
  set view ${design}_$corner.lib
  if {$view ni $present || ![read_back $view "read_liberty $folder/$view"]} continue
  if {[llength [get_lib_cells -quiet ${design}_$corner/$design]] != 1} {
    lappend faults "$view holds no cell $design"
    continue
  }
  set figures [liberty_figures $folder/$view]
  foreach {label key} $rows {
    if {![dict exists $figures $key]} {
      lappend faults "$view has no $key arc"
      continue
    }
    dict set worst $corner $key [dict get $figures $key]
  }
}

puts [format "%-32s %s" "Worst figure (ps)" [join [lmap corner $corners { format %8s $corner }] ""]]
foreach {label key} $rows {
  set line [format %-32s $label]
  foreach corner $corners {
    append line [format %8s [expr {[dict exists $worst $corner $key] ? [dict get $worst $corner $key] : "-"}]]
  }
  puts $line
}

# Corners apart
# A fast view written beside the slow libraries takes the slow clock-to-output.
set clock_to_output "* rising_edge"
set setup "* setup_rising"
if {![dict exists $worst SS $clock_to_output] || ![dict exists $worst FF $clock_to_output] ||
    ![dict exists $worst SS $setup] || ![dict exists $worst FF $setup]} {
  lappend faults "the SS and FF views cannot be compared"
} else {
  if {[dict get $worst SS $clock_to_output] <= [dict get $worst FF $clock_to_output]} {
    lappend faults "clock-to-output at SS is not above FF's"
  }
  if {[dict get $worst SS $setup] == [dict get $worst FF $setup]} {
    lappend faults "setup at SS equals FF's"
  }
}

if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "VIEWS FAIL: $fault"
  }
  error "[llength $faults] faults in the views in $folder"
}
puts "VIEWS PASS: [llength $views] views in $folder"
