# Scan chains stitched by location after a first global placement

set block [ord::get_db_block]

# First global placement
# Only the order of the chains is taken from it. The flow's timing-driven
# placement starts afresh from the centre afterwards.
global_placement -density $::env(PLACE_DENSITY)

# Clock domain of each scan flop
proc clock_port {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [clock_port [[$inst findITerm CLK] getNet]]
    }
    if {[regexp {^(BUF|INV|HB)} $master]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [clock_port [$input getNet]]
        }
      }
    }
  }
  return ""
}

set flops(clk) {}
set flops(axi_clk) {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![info exists flops($clock)]} {
    error "scan flop [$inst getName] is clocked from '$clock', neither clk nor axi_clk"
  }
  lassign [$inst getLocation] x y
  lappend flops($clock) [list $x $y $inst]
}

# Chain order
# Flops are sorted into vertical stripes, one a chain. Each chain runs south
# down the west half of its stripe and back north up the east half, so that
# both of its ends lie on the north side, where the scan pins are.
proc stripes {located count} {
  set located [lsort -integer -index 0 $located]
  set total [llength $located]
  set chains {}
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set stripe [lrange $located $first $last]
    set half [expr {[llength $stripe] / 2}]
    set down [lsort -integer -decreasing -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
    set up [lsort -integer -index 1 [lrange $stripe $half end]]
    lappend chains [lmap entry [concat $down $up] {lindex $entry 2}]
  }
  return $chains
}

set axi_chains $::env(SCAN_AXI_CHAINS)
set core_chains [expr {$::env(SCAN_CHAINS) - $axi_chains}]
set chains [concat [stripes $flops(clk) $core_chains] [stripes $flops(axi_clk) $axi_chains]]

# Stitching
# A port may share its net with other ports once synthesis buffers are gone
# (the scan outputs are tied low in the RTL), so each scan port is given a net
# of its own: a new one at the input, the last flop's output at the output.
# Ties and buffers that only drove the old net are removed.
proc remove_dead {net} {
  if {[llength [$net getBTerms]] > 0} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
  foreach driver $drivers {
    if {![regexp {^(TIE|BUF|INV|HB)} [[$driver getMaster] getName]]} return
  }
  odb::dbNet_destroy $net
  foreach driver $drivers {
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      remove_dead $input
    }
  }
}

proc own_net {port net} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    remove_dead $old
  }
  $bterm connect $net
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
      }
      return [$iterm getNet]
    }
  }
}

set index 0
foreach chain $chains {
  set previous [odb::dbNet_create $block scan_in_$index]
  own_net "scan_in\[$index\]" $previous
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  own_net "scan_out\[$index\]" $previous
  puts [format "Scan chain %2d: %5d flops, from %s to %s" $index [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}
