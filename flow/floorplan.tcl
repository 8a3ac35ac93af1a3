# Floorplan of dpd

# The floorplan step sizes cells for timing right after this script, so the
# cells that the project bars are barred here already.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set halo $::env(MACRO_ROWS_HALO_X)

# A wrapper level puts its instance name before every unit's cells.
set ::unit_prefix [expr {[info exists ::env(UNIT_PREFIX)] ? $::env(UNIT_PREFIX) : ""}]

proc macros_named {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc master_size {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set cell [[ord::get_db] findMaster $master]
  list [expr {[$cell getWidth] / double($dbu)}] [expr {[$cell getHeight] / double($dbu)}]
}

# Plain flops are counted at the size of their scan twins, which replace them
# before placement.
proc unit_area {prefix} {
  set db [ord::get_db]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || ![string match "$::unit_prefix$prefix.*" [$inst getName]]} continue
    if {[regexp {^DFFHQN(x[0-9]_ASAP7_75t_.*)$} [$master getName] -> twin]} {
      set master [$db findMaster SDFH$twin]
    }
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  }
  if {$area == 0.0} {
    error "no cells of unit $::unit_prefix$prefix"
  }
  return $area
}

proc fix_macro {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# Capture macros
# Each pair is mirrored so that both pin edges face the channel between them.
# The observation pairs sit in the south-west, the transmit pairs in the
# south-east, and the gap between the groups holds u_capture and u_sequencer.
set observation [macros_named fakeram_256x64 *obs_memory*]
set transmit [macros_named fakeram_256x64 *tx_memory*]
if {[llength $observation] != 4 || [llength $transmit] != 4} {
  error "expected four observation and four transmit capture macros, found $observation $transmit"
}
lassign [master_size fakeram_256x64] capture_width capture_height
set channel $::env(CAPTURE_CHANNEL)
set pair_width [expr {2 * $capture_width + $channel}]
set pair_gap [expr {2 * $halo}]

set x $core_x0
foreach {left right} $observation {
  fix_macro $left $x $core_y0 MY
  fix_macro $right [expr {$x + $capture_width + $channel}] $core_y0 R0
  set x [expr {$x + $pair_width + $pair_gap}]
}
set observation_east [expr {$x - $pair_gap}]

set x [expr {$core_x1 - 2 * $pair_width - $pair_gap}]
set transmit_west $x
foreach {left right} $transmit {
  fix_macro $left $x $core_y0 MY
  fix_macro $right [expr {$x + $capture_width + $channel}] $core_y0 R0
  set x [expr {$x + $pair_width + $pair_gap}]
}

# Store macros
# Mirrored about a channel at the north-centre that holds u_store. The channel
# is widened past its least width when u_store needs more room.
set store [macros_named fakeram7_64x256 *u_store*]
if {[llength $store] != 2} {
  error "expected two store macros, found $store"
}
lassign [master_size fakeram7_64x256] store_width store_height
set store_channel [expr {max($::env(STORE_CHANNEL),
  [unit_area u_store] / ($::env(REGION_DENSITY) * $store_height) + 2 * $halo + 1.0)}]
set core_centre [expr {($core_x0 + $core_x1) / 2}]

# The macros' pins sit on the M4 track grid, so the row is set down onto it.
set m4_pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / double($dbu)}]
set store_y [expr {floor(($core_y1 - $store_height) / $m4_pitch) * $m4_pitch}]
set store_west [expr {$core_centre - $store_channel / 2.0 - $store_width}]
set store_east [expr {$core_centre + $store_channel / 2.0 + $store_width}]
fix_macro [lindex $store 0] $store_west $store_y MY
fix_macro [lindex $store 1] [expr {$store_east - $store_width}] $store_y R0

# Pins
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
  }
  return $names
}

proc pin_group {edge from to patterns} {
  set names [port_names $patterns]
  set_io_pin_constraint -region $edge:$from-$to -pin_names $names
  set_io_pin_constraint -group -order -pin_names $names
}

set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set band_low [expr {$core_y0 + $capture_height + $halo}]
set band_high [expr {$store_y - $halo}]
set band_middle [expr {($band_low + $band_high) / 2}]

# A level whose pins the chip already plans with takes them from a file of
# place_pin commands, because the pin placer moves some groups whenever the
# netlist changes. A new outline places its pins by group.
if {[info exists ::env(PIN_PLACEMENT_TCL)]} {
  source $::env(PIN_PLACEMENT_TCL)
} else {
  pin_group left [expr {$band_middle - 15}] [expr {$band_middle + 15}] {tx_in_data* tx_in_valid}
  pin_group right [expr {$band_middle - 15}] [expr {$band_middle + 15}] {tx_out_data* tx_out_valid}
  # The observation pins keep 4 um off the last macro's corner, where the wires
  # that run round the macro to its pins turn.
  pin_group bottom [expr {$observation_east + 4}] [expr {$core_centre - 1}] {obs_in_data* obs_in_valid}
  pin_group top 4 [expr {$store_west - 4}] {s_axi_* irq axi_clk axi_rst_n}
  pin_group top [expr {$store_west + $store_width + 1}] [expr {$store_east - $store_width - 1}] \
    {slot_* clk rst_n}
  pin_group top [expr {$store_east + 4}] [expr {$die_x1 - 4}] {scan_en scan_in* scan_out*}

  place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) -corner_avoidance 2
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}

# Placement regions
# Each unit gets a region from its synthesized area. The band between the macro
# rows holds u_array at the band density and is as wide as that needs. u_basis
# and u_combiner share the rest of the width by their areas and spread into the
# north corners, whose top strips hold u_axi and u_regs.
proc add_region {name prefixes boxes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  set area 0.0
  foreach box $boxes {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set area [expr {$area + ($x1 - $x0) * double($y1 - $y0) / ($dbu * $dbu)}]
  }
  set group [odb::dbGroup_create $region $name]
  set cells 0.0
  foreach prefix $prefixes {
    set cells [expr {$cells + [unit_area $prefix]}]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isCore] && [string match "$::unit_prefix$prefix.*" [$inst getName]]} {
        $group addInst $inst
      }
    }
  }
  set density [expr {$cells / $area}]
  puts [format "Region %-10s cells %8.1f um2, area %8.1f um2, density %.3f" $name $cells $area $density]
  return $density
}

set array_area [unit_area u_array]
set basis_area [unit_area u_basis]
set combiner_area [unit_area u_combiner]
set band_width [expr {$array_area / ($::env(BAND_DENSITY) * ($band_high - $band_low))}]
set side_width [expr {$core_x1 - $core_x0 - $band_width}]
if {$side_width < 0} {
  error "u_array needs a band of [format %.1f $band_width] um, wider than the core"
}
set band_west [expr {$core_x0 + $side_width * $basis_area / ($basis_area + $combiner_area)}]
set band_east [expr {$band_west + $band_width}]
set corner_width [expr {$store_west - $halo - $core_x0}]
set axi_low [expr {$core_y1 - max(8.0, [unit_area u_axi] / ($::env(REGION_DENSITY) * $corner_width))}]
set registers_low [expr {$core_y1 - max(8.0, [unit_area u_regs] / ($::env(REGION_DENSITY) * $corner_width))}]
set store_inner_west [expr {$store_west + $store_width + $halo}]
set store_inner_east [expr {$store_east - $store_width - $halo}]

set density(array) [add_region array {u_array} [list [list $band_west $band_low $band_east $band_high]]]
set density(basis) [add_region basis {u_basis} [list \
  [list $core_x0 $band_low $band_west $band_high] \
  [list $core_x0 $band_high [expr {$store_west - $halo}] $axi_low]]]
set density(combiner) [add_region combiner {u_combiner} [list \
  [list $band_east $band_low $core_x1 $band_high] \
  [list [expr {$store_east + $halo}] $band_high $core_x1 $registers_low]]]
set density(capture) [add_region capture {u_capture u_sequencer} \
  [list [list [expr {$observation_east + $halo}] $core_y0 [expr {$transmit_west - $halo}] $band_low]]]
set density(store) [add_region store {u_store} \
  [list [list $store_inner_west $store_y $store_inner_east $core_y1]]]
# Store channel density
# The channel carries the wires of both store macros' pin edges, over 500 pins
# each, so its cells are held below the placer's target density to leave
# tracks for them. The limit starts 1 um in from each side, clear of the row
# end caps, which no blockage may cover.
create_blockage -region [list [expr {$store_inner_west + 1}] $store_y [expr {$store_inner_east - 1}] $core_y1] \
  -max_density $::env(STORE_CHANNEL_DENSITY)

set density(axi) [add_region axi {u_axi} \
  [list [list $core_x0 $axi_low [expr {$store_west - $halo}] $core_y1]]]
set density(registers) [add_region registers {u_regs} \
  [list [list [expr {$store_east + $halo}] $registers_low $core_x1 $core_y1]]]

if {$density(array) > $::env(BAND_DENSITY) + 0.005} {
  error "centre band at [format %.3f $density(array)], over its budget of $::env(BAND_DENSITY)"
}
foreach name {basis combiner capture store axi registers} {
  if {$density($name) > $::env(REGION_DENSITY)} {
    utl::warn FLW 901 "region $name at [format %.3f $density($name)], over $::env(REGION_DENSITY)"
  }
}
