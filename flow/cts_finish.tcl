# Clock tree hook-up and repair after the tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set corners {slow fast}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc latency {pin corner} {
  with_output_to_variable report {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] at $corner"
  }
  expr {($early + $late) / 2.0}
}

# Register clock pins of a clock, without clock gates and macros
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || [string match fakeram* $master]} continue
    lappend pins $pin
  }
  return $pins
}

proc latency_spread {clock corner} {
  if {![info exists ::register_pins($clock)]} {
    set ::register_pins($clock) [register_clock_pins $clock]
  }
  set values [lmap pin $::register_pins($clock) {latency $pin $corner}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]
}

foreach corner $corners {
  set spread($corner) [latency_spread clk $corner]
  puts [format "clk registers at %s: %.1f to %.1f ps, mean %.1f ps" $corner \
    [lindex $spread($corner) 0] [lindex $spread($corner) 2] [lindex $spread($corner) 1]]
}

# Nets of a clock subtree, through buffers and inverters but not through gates
proc subtree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets {*}[subtree_nets [$output getNet]]
      }
    }
  }
  return $nets
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" &&
        [regexp {DFF|SDF} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc macro_worst_slack {inst side corner} {
  set pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
  set paths [find_timing_paths -to $pins -path_delay $side -scenes $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    return 1e6
  }
  get_property [lindex $paths 0] slack
}

# Macro clock pins
# Each macro, or each pair whose pins face each other across a channel, gets a
# buffer of the tree's leaf cell beside its clock pins. Its input is tried on
# each net of the macro's own branch below the clock gate, and on a trunk
# buffer beside the gate for macros that lie far from their registers. A net fits if the macro is no more than MACRO_CLOCK_EARLY ahead of
# the registers' mean at either corner, and stays within the skew limit of every
# register less a reserve for routing. Of the nets that fit and leave setup at
# the macro met, the one with the best hold slack at FF is kept, and where
# several clear the hold margin, the one nearest the registers' mean.
set early_limit $::env(MACRO_CLOCK_EARLY)
set skew_room [expr {$::env(CLOCK_SKEW_LIMIT) - $::env(CLOCK_ROUTING_RESERVE)}]
set hold_margin $::env(HOLD_SLACK_MARGIN)
set pair_reach 12.0
set macro_report {}
set macro_buffers {}
set index 0

# The output net is named apart from the cell, because a netlist cannot give a
# cell and a wire the same name.
proc new_buffer {master name input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master ${name}_buffer]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect [odb::dbNet_create $block $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

foreach branch [lsort -unique [dict values $::macro_clock_nets]] {
  set gate_net [$block findNet $branch]
  set branch_nets($branch) [lrange [subtree_nets $gate_net] 1 end]
  set root_buffer [[driver_of [lindex $branch_nets($branch) 0]] getInst]
  lassign [[[driver_of $gate_net] getInst] getLocation] x y
  set trunk($branch) [new_buffer [$root_buffer getMaster] macro_clock_trunk_$index $gate_net $x $y]
  lappend macro_buffers $trunk($branch)
  incr index
}

# Macros whose clock pins face each other across a channel share one buffer.
set clusters {}
dict for {name branch} $::macro_clock_nets {
  set box [[[$block findInst $name] findITerm clk] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set joined 0
  for {set i 0} {$i < [llength $clusters]} {incr i} {
    lassign [lindex $clusters $i] other_branch other_x other_y names
    if {$other_branch eq $branch && abs($other_x - $x) + abs($other_y - $y) <= $pair_reach * $dbu} {
      lset clusters $i [list $branch [expr {($other_x + $x) / 2}] [expr {($other_y + $y) / 2}] [linsert $names end $name]]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend clusters [list $branch $x $y [list $name]]
  }
}

foreach cluster $clusters {
  lassign $cluster branch pin_x pin_y names
  set candidates [list [[$trunk($branch) findITerm Y] getNet]]
  set leaf_cell ""
  foreach net $branch_nets($branch) {
    set driver [[driver_of $net] getInst]
    if {[drives_registers $net]} {
      set leaf_cell [$driver getMaster]
    }
    lappend candidates $net
  }

  set buffer [new_buffer $leaf_cell macro_clock_$index [lindex $candidates 0] $pin_x $pin_y]
  set buffer_input [$buffer findITerm A]
  foreach name $names {
    [[$block findInst $name] findITerm clk] connect [[$buffer findITerm Y] getNet]
  }
  lappend macro_buffers $buffer
  incr index

  set found {}
  foreach net $candidates {
    $buffer_input disconnect
    $buffer_input connect $net
    estimate_parasitics -placement
    set earliest -inf
    set offside 0.0
    set hold inf
    set setup inf
    foreach name $names {
      set sta_pin [get_pins "$name/clk"]
      foreach corner $corners {
        lassign $spread($corner) low mean high
        set arrival [latency $sta_pin $corner]
        set early [expr {$mean - $arrival}]
        set earliest [expr {max($earliest, $early)}]
        set offside [expr {max($offside, $early - $early_limit, $arrival - $low - $skew_room,
                               $high - $arrival - $skew_room)}]
      }
      set inst [$block findInst $name]
      set hold [expr {min($hold, [macro_worst_slack $inst min fast])}]
      set setup [expr {min($setup, [macro_worst_slack $inst max slow])}]
    }
    set fits [expr {$offside <= 0.0}]
    lappend found [list $net $fits $hold $setup $earliest $offside]
    puts [format "  %s on %s: %.1f ps early, hold %.1f ps, setup %.1f ps" $names [$net getName] $earliest $hold $setup]
  }

  set best ""
  foreach entry $found {
    lassign $entry net fits hold setup earliest
    if {!$fits || $setup < 0} continue
    set score [list [expr {min($hold, $hold_margin)}] [expr {-abs($earliest)}]]
    if {$best eq "" || [lindex $score 0] > [lindex $best_score 0] ||
        ([lindex $score 0] == [lindex $best_score 0] && [lindex $score 1] > [lindex $best_score 1])} {
      set best $entry
      set best_score $score
    }
  }
  if {$best eq ""} {
    set best [lindex [lsort -real -index 5 $found] 0]
    utl::warn FLW 911 "macros $names have no clock net within the window, kept on [[lindex $best 0] getName]"
  }
  lassign $best net fits hold setup earliest
  $buffer_input disconnect
  $buffer_input connect $net
  foreach name $names {
    lappend macro_report [format "%-44s %-30s %6.1f %7.1f %7.1f" $name [$net getName] $earliest $hold $setup]
    puts "Macro clock: [lindex $macro_report end]"
  }
}

# Trunks that no macro took are removed again.
foreach branch [array names trunk] {
  set net [[$trunk($branch) findITerm Y] getNet]
  if {[llength [$net getITerms]] == 1} {
    set macro_buffers [lsearch -all -inline -not -exact $macro_buffers $trunk($branch)]
    odb::dbInst_destroy $trunk($branch)
    odb::dbNet_destroy $net
  }
}
global_connect
set_dont_touch [lmap inst $macro_buffers {get_cells [$inst getName]}]
estimate_parasitics -placement
foreach corner $corners {
  set spread($corner) [latency_spread clk $corner]
}

# AXI clock root
# The two clocks exchange data as single-cycle paths. The small axi_clk tree
# ends about 90 ps before the core tree, so its root is padded with buffers
# until the mean arrivals of the registers on those paths agree at the slow
# corner, to within half a buffer.
proc crossing_registers {from to} {
  set found [dict create]
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                  -scenes slow -group_path_count 100000 -endpoint_path_count 1] {
    foreach point [list [get_property $path startpoint] [get_property $path endpoint]] clock [list $from $to] {
      if {[catch {get_cells -of_objects $point} cell] || $cell eq ""} continue
      if {[string match fakeram* [get_property $cell ref_name]]} continue
      set clock_pin [get_pins -of_objects $cell -filter "is_clock == 1"]
      if {[llength $clock_pin] != 1} continue
      dict set found $clock [get_full_name $clock_pin] $clock_pin
    }
  }
  return $found
}

proc mean_latency {crossing clock corner} {
  set values {}
  foreach found $crossing {
    if {[dict exists $found $clock]} {
      foreach pin [dict values [dict get $found $clock]] {
        lappend values [latency $pin $corner]
      }
    }
  }
  if {[llength $values] == 0} {
    error "no $clock registers on the paths between the clocks"
  }
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

set crossing [list [crossing_registers clk axi_clk] [crossing_registers axi_clk clk]]
set crossing_count 0
foreach found $crossing {
  dict for {clock pins} $found {
    incr crossing_count [dict size $pins]
  }
}
set core_mean [mean_latency $crossing clk slow]
set axi_mean [mean_latency $crossing axi_clk slow]
puts [format "Registers between the clocks: %d, clk mean %.1f ps, axi_clk mean %.1f ps" \
  $crossing_count $core_mean $axi_mean]

set pad_cell BUFx4_ASAP7_75t_R
set root [[$block findBTerm axi_clk] getNet]
set port_box [[lindex [[$block findBTerm axi_clk] getBPins] 0] getBBox]
set pad_x [expr {[$port_box xMin] / double($dbu)}]
set pad_y [expr {[$port_box yMin] / double($dbu) - 2.0}]
set pads {}
set step 0.0
while {$core_mean - $axi_mean > $step / 2 && [llength $pads] < 40} {
  set pad [insert_buffer -net [get_nets [$root getName]] -buffer_cell $pad_cell \
    -location [list $pad_x $pad_y] -buffer_name axi_clk_pad -net_name axi_clk_padded]
  lappend pads $pad
  estimate_parasitics -placement
  set before $axi_mean
  set axi_mean [mean_latency $crossing axi_clk slow]
  set step [expr {$axi_mean - $before}]
}
if {[llength $pads] > 0} {
  set_dont_touch $pads
}
set core_fast [mean_latency $crossing clk fast]
set axi_fast [mean_latency $crossing axi_clk fast]
puts [format "AXI root padded with %d buffers: axi_clk mean %.1f ps against %.1f ps at SS, %.1f against %.1f at FF" \
  [llength $pads] $axi_mean $core_mean $axi_fast $core_fast]

# Constraints after the tree
# Port budgets now count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(DPD_SDC)

# Scan enable in the flow
# The functional constraints hold scan_en low, which also switches off the hold
# checks at the scan inputs, so the flow lifts that case analysis. Its own paths
# to the scan and gate enables then count for hold only, since the functional
# period is not theirs. Their setup is timed in the shift constraints, at 5 ns
# with the port's 2 ns input delay, by sign-off and the path reports.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "Before repair: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Port buffers
# Repair takes out buffers, port buffers among them, and a port must meet a
# buffer or inverter before any logic. Each port that lost its buffer gets one
# beside its pin, and every port buffer is held against the repairs to come.
# The port keeps its net, whose name the netlist gives to the port.
set port_buffers {}
set held {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK}} continue

  # A netlist written from the layout ties a port only to the net of its own
  # name, and the scan stitching gave its ports nets of other names.
  if {[$net getName] ne [$bterm getName]} {
    set other [$block findNet [$bterm getName]]
    if {$other ne "NULL" && [llength [$other getITerms]] == 0 && [llength [$other getBTerms]] == 0} {
      odb::dbNet_destroy $other
      set other NULL
    }
    if {$other eq "NULL"} {
      $net rename [$bterm getName]
    } else {
      utl::warn FLW 913 "port [$bterm getName] is on net [$net getName], and its own name is taken"
    }
  }

  set bare 0
  set cells {}
  foreach iterm [$net getITerms] {
    lappend cells [$iterm getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    lappend held {*}$cells
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max([$pin_box xMin], [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax])}]
  set y [expr {min(max([$pin_box yMin], [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax])}]
  set name port_[llength $port_buffers]
  set inner [odb::dbNet_create $block $name]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  set buffer [odb::dbInst_create $block [$db findMaster $::env(PORT_BUFFER_CELL)] ${name}_buffer]
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend port_buffers $buffer
}
global_connect
set_dont_touch [lmap inst [concat $held $port_buffers] {get_cells [$inst getName]}]
puts "Port buffers put back: [llength $port_buffers]"
estimate_parasitics -placement

# Timing repair
if {[env_var_equals REPAIR_LVT_FIRST 1]} {
  source [file join [file dirname [info script]] lvt_first.tcl]
  repair_setup_lvt_first repair_timing_helper
}
repair_timing_helper -setup
repair_timing_helper -hold
source [file join [file dirname [info script]] hold_buffers.tcl]
lassign [hold_buffer_counts] hold_count on_macros

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Clock report
set report [open $::env(REPORTS_DIR)/4_cts_clocks.txt w]
puts $report "Clock latency at the registers, ps"
foreach clock {clk axi_clk} {
  foreach corner $corners {
    lassign [latency_spread $clock $corner] low mean high
    puts $report [format "%-8s %-5s min %6.1f  mean %6.1f  max %6.1f  spread %5.1f" $clock $corner $low $mean $high [expr {$high - $low}]]
  }
}
puts $report "\nMacro clock pins, ps"
foreach corner $corners {
  lassign [latency_spread clk $corner] low mean high
  set macro_low($corner) $low
  set macro_high($corner) $high
}
foreach name [dict keys $::macro_clock_nets] {
  set pin [get_pins "$name/clk"]
  set arrivals {}
  foreach corner $corners {
    set arrival [latency $pin $corner]
    lappend arrivals $arrival
    set macro_low($corner) [expr {min($macro_low($corner), $arrival)}]
    set macro_high($corner) [expr {max($macro_high($corner), $arrival)}]
  }
  puts $report [format "%-44s SS %6.1f  FF %6.1f" $name {*}$arrivals]
}
foreach corner $corners {
  set skew [expr {$macro_high($corner) - $macro_low($corner)}]
  puts $report [format "clk spread with the macros at %s: %.1f ps" $corner $skew]
  if {$skew > $::env(CLOCK_SKEW_LIMIT)} {
    utl::warn FLW 912 [format "clk spreads over %.1f ps at %s with the macros" $skew $corner]
  }
}
puts $report "\nMacro hook-up before repair: net, ps early at most, hold at FF, setup at SS"
puts $report [join $macro_report "\n"]
puts $report [format "\nAXI root pads %d, crossing registers %d" [llength $pads] $crossing_count]
foreach corner $corners {
  puts $report [format "Crossing means at %s: clk %.1f ps, axi_clk %.1f ps" $corner \
    [mean_latency $crossing clk $corner] [mean_latency $crossing axi_clk $corner]]
}
puts $report "\nHold buffers $hold_count, of which on macro inputs $on_macros"
foreach corner $corners {
  puts $report [format "Worst slack at %s: setup %.1f ps, hold %.1f ps" $corner \
    [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}
close $report
puts "Hold buffers $hold_count, of which on macro inputs $on_macros"
