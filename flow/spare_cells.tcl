# Spare cells, placed after global placement and before legalization

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)

# Group contents
# Every type is allowed by both the installed kit and its late update: no
# fractional drive and no SLVT. Gates and ties are kept from repair, flops are
# left free for the tree builder.
set ::spare_group {
  SDFHx1_ASAP7_75t_R flop 2
  NAND2x1_ASAP7_75t_R nand2 3
  NOR2x1_ASAP7_75t_R nor2 4
  XOR2x2_ASAP7_75t_R xor2 2
  XNOR2x2_ASAP7_75t_R xnor2 2
  AOI22x1_ASAP7_75t_R aoi22 1
  OAI22x1_ASAP7_75t_R oai22 1
  INVx2_ASAP7_75t_R inv 3
  BUFx2_ASAP7_75t_R buf 1
  TIELOx1_ASAP7_75t_R tielo 1
  TIEHIx1_ASAP7_75t_R tiehi 1
}

set group_area 0.0
set group_width 0.0
foreach {master kind count} $::spare_group {
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "spare type $master is not in the libraries"
  }
  set width [expr {[$cell getWidth] / double($dbu)}]
  set group_area [expr {$group_area + $count * $width * [$cell getHeight] / double($dbu)}]
  set group_width [expr {$group_width + $count * $width}]
}
set row_height [expr {[[$db findMaster NAND2x1_ASAP7_75t_R] getHeight] / double($dbu)}]

# Standard-cell area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [string match TAPCELL* [$master getName]]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}

# Keep-out boxes
# Every macro with its halo and a micron more, and every pin channel: the gap between two macros
# whose pin edges face each other (a mirrored macro on the west, an unmirrored
# one on the east, with overlapping rows).
set margin $::env(SPARE_KEEP_OUT)
set keep_out {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set bounds [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  lappend macros [list $bounds [$inst getOrient]]
  lassign $bounds x0 y0 x1 y1
  lappend keep_out [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}
set channels 0
foreach west $macros {
  lassign $west west_box west_orient
  if {$west_orient ni {MY FN}} continue
  foreach east $macros {
    lassign $east east_box east_orient
    if {$east_orient ni {R0 N}} continue
    lassign $west_box wx0 wy0 wx1 wy1
    lassign $east_box ex0 ey0 ex1 ey1
    set low [expr {max($wy0, $ey0)}]
    set high [expr {min($wy1, $ey1)}]
    if {$ex0 < $wx1 || $high <= $low} continue
    set nearest 1
    foreach other $macros {
      lassign [lindex $other 0] ox0 oy0 ox1 oy1
      if {$ox0 >= $wx1 && $ox1 <= $ex0 && $oy1 > $low && $oy0 < $high} {
        set nearest 0
      }
    }
    if {!$nearest} continue
    lappend keep_out [list [expr {$wx1 - $margin}] [expr {$low - $margin}] [expr {$ex0 + $margin}] [expr {$high + $margin}]]
    incr channels
  }
}

proc overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      return 1
    }
  }
  return 0
}

# Grid
# The pitch is chosen so that the groups take SPARE_AREA_PCT of the standard
# cells, over the core area that the keep-outs leave.
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set group_rows 2
set group_box_width [expr {$group_width / $group_rows}]
set group_box_height [expr {$group_rows * $row_height}]

proc grid_sites {pitch} {
  upvar core_x0 x0 core_y0 y0 core_x1 x1 core_y1 y1 group_box_width width group_box_height height keep_out keep_out
  set sites {}
  for {set y [expr {$y0 + $pitch / 2.0}]} {$y + $height / 2.0 < $y1} {set y [expr {$y + $pitch}]} {
    for {set x [expr {$x0 + $pitch / 2.0}]} {$x + $width / 2.0 < $x1} {set x [expr {$x + $pitch}]} {
      set box [list [expr {$x - $width / 2.0}] [expr {$y - $height / 2.0}] [expr {$x + $width / 2.0}] [expr {$y + $height / 2.0}]]
      if {![overlaps $box $keep_out]} {
        lappend sites [list $x $y]
      }
    }
  }
  return $sites
}

set wanted [expr {$::env(SPARE_AREA_PCT) / 100.0 * $cell_area / $group_area}]
set pitch [expr {sqrt(($core_x1 - $core_x0) * ($core_y1 - $core_y0) / $wanted)}]
for {set step 0} {$step < 40} {incr step} {
  set sites [grid_sites $pitch]
  if {[llength $sites] >= $wanted} break
  set pitch [expr {$pitch * 0.98}]
}
puts [format "Spare groups: %d at a pitch of %.2f um, %.2f um2 each, %d pin channels kept clear" \
  [llength $sites] $pitch $group_area $channels]

# Clock nets
# Spare flops hang on the roots, ungated, so the tree builder balances them
# with the rest. The groups nearest the AXI corner take the axi_clk flops.
set core_clock [[$block findBTerm clk] getNet]
set axi_clock [[$block findBTerm axi_clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set axi_x0 $core_x0
set axi_y1 $core_y1
set by_axi_distance [lsort -real -index 2 [lmap site $sites {
  lassign $site x y
  list $x $y [expr {hypot($x - $axi_x0, $y - $axi_y1)}]
}]]
set axi_groups [expr {int(ceil($::env(SPARE_AXI_FLOPS) / 2.0))}]
set axi_sites [lrange $by_axi_distance 0 [expr {$axi_groups - 1}]]

# Groups
set ::spare_flops {}
set counts [dict create]
set index 0
foreach site [lsort -real -index 1 [lsort -real -index 0 $sites]] {
  lassign $site x y
  set clock $core_clock
  foreach axi_site $axi_sites {
    if {[lindex $axi_site 0] == $x && [lindex $axi_site 1] == $y} {
      set clock $axi_clock
    }
  }
  set left [expr {$x - $group_box_width / 2.0}]
  set cursor(0) $left
  set cursor(1) $left
  set row 0
  set ties [dict create]
  set inputs {}
  set kept {}
  foreach {master kind count} $::spare_group {
    set cell [$db findMaster $master]
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $cell [format "%s_%03d_%s_%d" $prefix $index $kind $copy]]
      set row_y [expr {$y - $group_box_height / 2.0 + $row * $row_height}]
      $inst setLocation [expr {round($cursor($row) * $dbu)}] [expr {round($row_y * $dbu)}]
      $inst setPlacementStatus PLACED
      set cursor($row) [expr {$cursor($row) + [$cell getWidth] / double($dbu)}]
      set row [expr {$cursor(0) <= $cursor(1) ? 0 : 1}]
      dict incr counts $kind
      switch $kind {
        tielo {
          set net [odb::dbNet_create $block "[$inst getName]_low"]
          [$inst findITerm L] connect $net
          dict set ties $kind $net
          lappend kept $inst
        }
        tiehi {
          lappend kept $inst
        }
        flop {
          [$inst findITerm CLK] connect $clock
          [$inst findITerm SE] connect $scan_enable
          lappend inputs [$inst findITerm D]
          lappend ::spare_flops $inst
        }
        default {
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              lappend inputs $iterm
            }
          }
          lappend kept $inst
        }
      }
    }
  }
  foreach iterm $inputs {
    $iterm connect [dict get $ties tielo]
  }
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  incr index
}
puts "Spare cells: [join [lmap {kind count} $counts {format "%s %d" $kind $count}] {, }]"

# Scan
# Each spare flop joins the chain of the nearest chained flop on its own clock,
# just ahead of it, so that chains keep one clock each.
set chained {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match "${prefix}_*" [$inst getName]]} continue
  lappend chained $inst
}

proc root_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(ICG|BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
          return [root_net [$input getNet]]
        }
      }
    }
  }
  return $net
}

set roots [dict create]
foreach inst $chained {
  dict set roots [$inst getName] [[root_net [[$inst findITerm CLK] getNet]] getName]
}

set axi_spares 0
foreach spare $::spare_flops {
  set clock [[[$spare findITerm CLK] getNet] getName]
  if {$clock eq [$axi_clock getName]} {
    incr axi_spares
  }
  lassign [$spare getLocation] sx sy
  set best ""
  set best_distance 0
  foreach inst $chained {
    if {[dict get $roots [$inst getName]] ne $clock} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $sx) + abs($y - $sy)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no chained flop on $clock for spare flop [$spare getName]"
  }
  set scan_in [$best findITerm SI]
  set previous [$scan_in getNet]
  $scan_in disconnect
  [$spare findITerm SI] connect $previous
  set link [odb::dbNet_create $block "[$spare getName]_scan"]
  [$spare findITerm QN] connect $link
  $scan_in connect $link
  lappend chained $spare
  dict set roots [$spare getName] $clock
}
puts "Spare flops stitched: [llength $::spare_flops], of them $axi_spares on [$axi_clock getName]"
if {$axi_spares != $::env(SPARE_AXI_FLOPS)} {
  error "$axi_spares spare flops on [$axi_clock getName], not $::env(SPARE_AXI_FLOPS)"
}

# Supply pins of the new cells, by the grid's own rules
global_connect
