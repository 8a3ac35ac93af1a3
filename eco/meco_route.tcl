# Metal-only ECO, second step: the changed nets routed alone on the lower
# layers, in a scratch copy where every other wire near them is a blockage
#
# The router rips up neighbours and clock trunks when it may, so no other net
# is left for it to touch. Each held wire and via within reach of a changed
# net becomes an obstruction on its layer, and every held net is taken out.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(MECO_PATCHED_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set changed [dict create]
set handle [open $::env(MECO_CHANGED_NETS)]
foreach name [split [string trim [read $handle]] "\n"] {
  dict set changed $name 1
}
close $handle

# Windows around the changed nets, on a grid of bins
set bin [expr {5 * $dbu}]
set margin [expr {$::env(MECO_WINDOW_UM) * $dbu}]
set bins [dict create]
set routed {}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in the patched layout"
  }
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [[$iterm getInst] getBBox]
  }
  if {[llength $boxes] < 2 && [llength [$net getBTerms]] == 0} continue
  lappend routed $name
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  for {set i [expr {($x0 - $margin) / $bin}]} {$i <= ($x1 + $margin) / $bin} {incr i} {
    for {set j [expr {($y0 - $margin) / $bin}]} {$j <= ($y1 + $margin) / $bin} {incr j} {
      dict set bins "$i,$j" 1
    }
  }
}
puts "Changed nets: [dict size $changed], with two pins or more: [llength $routed], bins: [dict size $bins]"

proc in_window {x0 y0 x1 y1} {
  for {set i [expr {$x0 / $::bin}]} {$i <= $x1 / $::bin} {incr i} {
    for {set j [expr {$y0 / $::bin}]} {$j <= $y1 / $::bin} {incr j} {
      if {[dict exists $::bins "$i,$j"]} {
        return 1
      }
    }
  }
  return 0
}

# Held wiring near the changed nets becomes obstructions
set shape [odb::dbShape]
set obstructions 0
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  lappend held $net
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set box [$wire getBBox]
  if {$box eq "NULL" || ![in_window [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set via_boxes [expr {$via ne "NULL" ? [$via getBoxes] : [[$shape getVia] getBoxes]}]
      lassign [$shape getViaXY] x y
      foreach via_box $via_boxes {
        set layer [$via_box getTechLayer]
        set x0 [expr {$x + [$via_box xMin]}]
        set y0 [expr {$y + [$via_box yMin]}]
        set x1 [expr {$x + [$via_box xMax]}]
        set y1 [expr {$y + [$via_box yMax]}]
        if {![in_window $x0 $y0 $x1 $y1]} continue
        odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
        incr obstructions
      }
    } else {
      if {![in_window [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} continue
      odb::dbObstruction_create $block [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      incr obstructions
    }
  }
}
foreach net $held {
  odb::dbNet_destroy $net
}
puts "Held nets taken out: [llength $held], their wiring near the change kept as $obstructions obstructions"

# Route on the lower layers alone
set_routing_layers -signal $::env(MECO_BOTTOM_LAYER)-$::env(MECO_TOP_LAYER)

# A changed net that spans more than 60 um keeps to M4 and M5, whose wider
# wires have less resistance. On M2 for a third of its length, a 163 um net
# of one spare buffer reached a slew of 355 ps, over the library's 320 ps.
set long {}
foreach name $routed {
  set net [$block findNet $name]
  set boxes [lmap iterm [$net getITerms] {[$iterm getInst] getBBox}]
  set span [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] - [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] +
                  [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] - [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]}]
  if {$span > 60 * $dbu} {
    lappend long $name
  }
}
foreach name $long {
  set_net_routing -layers M4-M5 [get_nets $name]
}
puts "Changed nets over 60 um, kept to M4 and M5: [llength $long]"
global_route -verbose
detailed_route -bottom_routing_layer $::env(MECO_BOTTOM_LAYER) -top_routing_layer $::env(MECO_TOP_LAYER) \
  -output_drc $::env(MECO_DRC_REPORT) -verbose 1
write_def $::env(MECO_ROUTED_DEF)
