# Abstract, netlist and constraints of the routed block

# The layout was closed with the slow and the fast corner in one session, and
# the port delays of the SDC are taken against a register that suits both.
define_corners slow fast
foreach lib $::env(VIEWS_LIB_FILES_SS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(VIEWS_LIB_FILES_FF) {
  read_liberty -corner fast $lib
}
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set name [$block getName]

# Abstract
set lef_file $::env(VIEWS_DIR)/$name.lef
write_abstract_lef -bloat_occupied_layers $lef_file

# Pins of the abstract against the ports
set port_layers {}
foreach bterm [$block getBTerms] {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  dict set port_layers [$bterm getName] [lsort -unique $layers]
}

set pin_layers {}
set pin ""
set channel [open $lef_file]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    dict set pin_layers $pin {}
  } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    dict lappend pin_layers $pin $layer
  } elseif {$pin ne "" && [string trim $line] eq "END $pin"} {
    set pin ""
  }
}
close $channel

set faults {}
foreach port [lsort [dict keys $port_layers]] {
  if {![dict exists $pin_layers $port]} {
    lappend faults "port $port has no pin in the abstract"
  } elseif {[lsort -unique [dict get $pin_layers $port]] ne [dict get $port_layers $port]} {
    lappend faults "pin $port is on [lsort -unique [dict get $pin_layers $port]], placed on [dict get $port_layers $port]"
  }
}
foreach pin [dict keys $pin_layers] {
  if {![dict exists $port_layers $pin]} {
    lappend faults "pin $pin of the abstract is no port"
  }
}
if {[llength $faults] > 0} {
  error "abstract $lef_file does not match the ports:\n[join $faults \n]"
}
set layer_counts {}
dict for {pin layers} $pin_layers {
  dict incr layer_counts [join $layers +]
}
puts "Abstract: [dict size $pin_layers] pins for [dict size $port_layers] ports, by layer: $layer_counts"

# Netlist
# Fill and tap cells and every supply connection are left out, because the chip
# only times and simulates the block from this netlist. Its LVS reads the GDS.
set physical_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    lappend physical_masters [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical_masters] $::env(VIEWS_DIR)/$name.v

# Constraints as the layout was closed with
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(VIEWS_DIR)/$name.sdc
