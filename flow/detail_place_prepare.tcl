# Before legalization

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Placement regions and density limits
# The regions keep each unit in its area through global placement, and their
# work is done once it ends, as is that of the density limit on the store
# channel, which the legalizer would refuse because it covers well taps. Global placement keeps every cell that belongs to
# no region out of all of them, so the port buffers, the reset trees, the
# top-level logic and the placer's own buffers end up in the macro channels,
# which are meant for the hold buffers of the macro inputs.
set members [dict create]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    dict set members [$inst getName] 1
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# Cells that belonged to no region
set free {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || ![[$inst getMaster] isCore]} continue
  if {[dict exists $members [$inst getName]]} continue
  lappend free $inst
}

# Each of them goes to the mean of its nets' centres, each net's centre taken
# over its other pins, in a few passes so that chains of such cells settle. The
# legalizer then finds each a site nearby. Clock pins are left out, because
# the clock nets still span the whole die here.
proc pin_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set core [$block getCoreArea]
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $free {
    set sum_x 0.0
    set sum_y 0.0
    set nets 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[[$iterm getMTerm] getName] in {CLK GCLK}} continue
      set net_x 0.0
      set net_y 0.0
      set pins 0
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        lassign [pin_centre $other_inst] x y
        set net_x [expr {$net_x + $x}]
        set net_y [expr {$net_y + $y}]
        incr pins
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set net_x [expr {$net_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set net_y [expr {$net_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr pins
      }
      if {$pins == 0} continue
      set sum_x [expr {$sum_x + $net_x / $pins}]
      set sum_y [expr {$sum_y + $net_y / $pins}]
      incr nets
    }
    if {$nets == 0} continue
    set master [$inst getMaster]
    set x [expr {min(max($sum_x / $nets - [$master getWidth] / 2.0, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($sum_y / $nets - [$master getHeight] / 2.0, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
  }
}
puts "Cells outside the placement regions, moved to their nets: [llength $free]"

# Spare cells, after the regions are gone and before legalization
source $::env(SPARE_CELLS_TCL)
