# Metal-only ECO, first step: the patch bound to free spare cells and wired
# into the netlist, with the wiring of every changed net taken off

# A hand-written case comes as a DEF, the flow's database otherwise
if {[info exists ::env(MECO_START_DEF)]} {
  foreach lef $::env(MECO_LEF_FILES) {
    read_lef $lef
  }
  read_def $::env(MECO_START_DEF)
} else {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design 6_meco_start.odb 6_meco_start.sdc
}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(MECO_UNIT_PREFIX)
set spare_prefix $::env(SPARE_PREFIX)
set reach [expr {$::env(MECO_REACH_UM) * $dbu}]

# Patch
namespace eval patch {
  variable nets {}
  variable cuts {}
  variable gates {}
  proc net {name register pin} {
    variable nets
    lappend nets [list $name $register $pin]
  }
  proc cut {old register pin new} {
    variable cuts
    lappend cuts [list $old $register $pin $new]
  }
  proc gate {kind out args} {
    variable gates
    lappend gates [list $out $kind $out $args]
  }
  proc flop {name d qn} {
    variable gates
    lappend gates [list $name flop $qn [list $d]]
  }
  proc near {name register} {
    variable hints
    lappend hints [list $name $register]
  }
  proc tap {net register} {
    variable taps
    lappend taps [list $net $register]
  }
  proc midway {name} {
    variable midway
    dict set midway $name 1
  }
  proc beside {name other} {
    variable beside
    dict set beside $name $other
  }
  variable hints {}
  variable taps {}
  variable midway {}
  variable beside {}
}
namespace eval patch [list source $::env(MECO_PATCH)]
set gates $patch::gates
puts "Patch: [llength $gates] cells, [llength $patch::nets] existing nets, [llength $patch::cuts] pins moved"

# Registers of the base, by the name that synthesis kept
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(.*?)\$_[A-Z_]+_$} $name -> base]} {
    dict set registers $base $inst
  } else {
    dict set registers $name $inst
  }
}

proc register {name} {
  set full "$::prefix$name"
  if {![dict exists $::registers $full]} {
    error "the patch names $full, which is not in the base"
  }
  return [dict get $::registers $full]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Nets of the patch: existing ones with the place of their register, new ones
# placed by the cells on them
set net_of [dict create]
set anchor [dict create]
foreach entry $patch::nets {
  lassign $entry name reg pin
  set inst [register $reg]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "$reg/$pin has no net in the base"
  }
  dict set net_of $name [$iterm getNet]
  dict set anchor $name [centre $inst]
}
set moved {}
foreach entry $patch::cuts {
  lassign $entry old reg pin new
  set inst [register $reg]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "$reg/$pin has no net in the base"
  }
  dict set net_of $old [$iterm getNet]
  dict set anchor $old [centre $inst]
  dict set anchor $new [centre $inst]
  lappend moved [list $iterm $new]
}
set driven [dict create]
set names [dict create]
foreach gate $gates {
  lassign $gate name kind out inputs
  if {[dict exists $driven $out] || [dict exists $net_of $out]} {
    error "net $out of the patch has two drivers"
  }
  if {[dict exists $names $name]} {
    error "the patch has two cells named $name"
  }
  dict set driven $out 1
  dict set names $name 1
}

# Wanted places: each cell at the mean of the cells and registers it connects
# to, relaxed a few times so that chains of new cells settle between their
# ends. A register counts three times, so that the cells at its pins stay
# beside it.
set users [dict create]
foreach gate $gates {
  lassign $gate name kind out inputs
  foreach net [concat [list $out] $inputs] {
    if {$net in {0 1}} continue
    dict lappend users $net $name
  }
}
set place [dict create]
foreach gate $gates {
  dict set place [lindex $gate 0] {0.0 0.0}
}
# A hint holds a cell at a register, where a spare gate would otherwise drive
# a long wire
foreach hint $patch::hints {
  lassign $hint name reg
  dict set place $name [centre [register $reg]]
}
set bound [dict create]
foreach hint $patch::hints {
  dict set bound [lindex $hint 0] 1
}
proc relax {{passes 30}} {
  upvar #0 gates gates anchor anchor users users place place bound bound
  for {set pass 0} {$pass < $passes} {incr pass} {
    foreach gate $gates {
      lassign $gate name kind out inputs
      if {[dict exists $bound $name]} continue
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach net [concat [list $out] $inputs] {
        if {$net in {0 1}} continue
        if {[dict exists $anchor $net]} {
          lassign [dict get $anchor $net] x y
          set sum_x [expr {$sum_x + 3 * $x}]
          set sum_y [expr {$sum_y + 3 * $y}]
          incr count 3
        }
        foreach other [dict get $users $net] {
          if {$other eq $name} continue
          lassign [dict get $place $other] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
      if {$count == 0} {
        error "cell $name of the patch connects to nothing"
      }
      dict set place $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
relax

# Copies of existing nets
# A register's output often reaches the patch's corner through buffers, or
# runs on the upper layers to far loads. A copy behind buffers and an even
# number of inverters carries the same value, so each existing net is taken
# from a copy without wiring above the ECO's top layer and with at most 12
# pins, the one that comes nearest the cells that read it, since the whole net
# is routed again. Only where there is none does the upper wiring change.
set top_level [[[ord::get_db_tech] findLayer $::env(MECO_TOP_LAYER)] getRoutingLevel]

proc upper_wiring {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set layer [expr {$via ne "NULL" ? [$via getTopLayer] : [[$shape getVia] getTopLayer]}]
    } else {
      set layer [$shape getTechLayer]
    }
    if {[$layer getRoutingLevel] > $::top_level} {
      return 1
    }
  }
  return 0
}

proc copies {net inverted} {
  set found [list [list $net $inverted]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match "${::spare_prefix}_*" [$inst getName]] || ![regexp {^(BUF|INV|HB)} $master]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    lappend found {*}[copies [$output getNet] [expr {[string match INV* $master] ? !$inverted : $inverted}]]
  }
  return $found
}

proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [$iterm getInst]]
    }
  }
  error "net [$net getName] has no driver"
}

# Three rounds, since the cells move toward the copies that they take
set roots $net_of
for {set round 0} {$round < 3} {incr round} {
  foreach entry $patch::nets {
    set name [lindex $entry 0]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach other [dict get $users $name] {
      lassign [dict get $place $other] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    set want_x [expr {$sum_x / $count}]
    set want_y [expr {$sum_y / $count}]
    set tapped [lsearch -index 0 -inline $patch::taps $name]
    if {$tapped ne ""} {
      lassign [centre [register [lindex $tapped 1]]] want_x want_y
    }
    set best ""
    foreach copy [copies [dict get $roots $name] 0] {
      lassign $copy net inverted
      set pins [$net getITerms]
      set upper [upper_wiring $net]
      set distance ""
      foreach iterm $pins {
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        set pin_place [centre [$iterm getInst]]
        lassign $pin_place x y
        set reach_pin [expr {hypot($x - $want_x, $y - $want_y)}]
        if {$distance eq "" || $reach_pin < $distance} {
          set distance $reach_pin
          set nearest $pin_place
        }
      }
      set cost [expr {$distance + 2.0 * $dbu * [llength $pins] + ($upper ? 40.0 * $dbu : 0) + ([llength $pins] > 12 ? 1e9 : 0)
                      + ($inverted ? 15.0 * $dbu : 0)}]
      if {$best eq "" || $cost < [lindex $best 1]} {
        set best [list $net $cost $upper $nearest $inverted]
      }
    }
    lassign $best net cost upper nearest inverted
    if {$round < 2} {
    } elseif {$upper} {
      puts "Net $name: taken from [$net getName], which runs above $::env(MECO_TOP_LAYER), so its upper wiring changes"
    } elseif {$inverted} {
      puts "Net $name: taken from [$net getName], an inverted copy, through a spare inverter"
    } elseif {$net ne [dict get $roots $name]} {
      puts "Net $name: taken from [$net getName], a copy behind buffers"
    }
    if {$inverted && $round == 2} {
      # The inverter joins the patch as a cell of its own, fed from the copy
      # and held at the pin where the copy is tapped, so that the copy's own
      # driver sees a short branch
      dict set net_of ${name}_copy $net
      dict set anchor ${name}_copy $nearest
      dict unset net_of $name
      dict unset anchor $name
      lappend gates [list ${name}_copy_inverter inv $name [list ${name}_copy]]
      dict lappend users $name ${name}_copy_inverter
      dict lappend users ${name}_copy ${name}_copy_inverter
      dict set place ${name}_copy_inverter $nearest
      dict set bound ${name}_copy_inverter 1
      continue
    }
    dict set net_of $name $net
    dict set anchor $name $nearest
  }
  relax
}

# Free spares
# A spare is free while every input sits on its group's tie net. Each kind of
# the patch may take a spare of its own kind, or one of the listed kinds with
# ties in the unused places.
proc spare_kind {master} {
  foreach {pattern kind} {SDFH* flop NAND2* nand2 NOR2* nor2 XOR2* xor2 XNOR2* xnor2 AOI22* aoi22
                          OAI22* oai22 INV* inv BUF* buf} {
    if {[string match $pattern $master]} {
      return $kind
    }
  }
  return ""
}

# The clock port behind a net of the clock tree
proc clock_root {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] in {A CLK}} {
        return [clock_root [$input getNet]]
      }
    }
  }
  return ""
}

# Spare flops on axi_clk are a kind of their own, since the patch's flops are
# all on clk
set free [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match "${spare_prefix}_*" $name]} continue
  set kind [spare_kind [[$inst getMaster] getName]]
  if {$kind eq ""} continue
  if {$kind eq "flop"} {
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    if {$clock eq "axi_clk"} {
      set kind axi_flop
    } elseif {$clock ne "clk"} {
      error "spare flop $name is clocked from '$clock', neither clk nor axi_clk"
    }
  }
  set unused 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    if {$kind eq "flop" && [[$iterm getMTerm] getName] ne "D"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match "${spare_prefix}_*_tielo_*" [$net getName]]} {
      set unused 0
    }
  }
  if {$unused} {
    dict lappend free $kind $inst
  }
}
puts "Free spares: [join [lmap kind [lsort [dict keys $free]] {format "%s %d" $kind [llength [dict get $free $kind]]}] {, }]"

# Pins of each kind, and the kinds that may stand in, with their ties
set pins {
  nand2 {A B} nor2 {A B} xor2 {A B} xnor2 {A B} aoi22 {A1 A2 B1 B2} oai22 {A1 A2 B1 B2}
  inv {A} buf {A} flop {D}
}
# A dash takes the patch cell's next input, 0 and 1 are ties.
set stand_ins {
  nor2 {aoi22 {- 1 - 1}}
  nand2 {oai22 {- 0 - 0}}
  inv {nand2 {- 1} nor2 {- 0}}
  buf {xor2 {- 0} xnor2 {- 1}}
}

# Binding
# The cell with the most ties to registers and to cells already bound goes
# next, and the rest settle again around it, so that a chain of cells takes
# spares close to each other.
proc ties {gate} {
  lassign $gate name kind out inputs
  set count 0
  foreach net [concat [list $out] $inputs] {
    if {$net in {0 1}} continue
    if {[dict exists $::anchor $net]} {
      incr count 2
    }
    foreach other [dict get $::users $net] {
      if {$other ne $name && [dict exists $::bound $other]} {
        incr count
      }
    }
  }
  return $count
}

# A repeater is bound last, once its ends have their final places, and takes
# the spare that makes the longer of its two wires shortest, wherever that
# is, of its own kind or a stand-in. Its wires are measured along x and y, as
# routed, and a cell beside it counts as part of it.
proc end_places {name kind out inputs} {
  set net [lindex $inputs 0]
  if {[dict exists $::anchor $net]} {
    set driver [dict get $::anchor $net]
  } else {
    set driver [dict get $::place [lindex [lsearch -inline -index 2 $::gates $net] 0]]
  }
  set loads {}
  if {[dict exists $::anchor $out]} {
    lappend loads [dict get $::anchor $out]
  }
  foreach other [dict get $::users $out] {
    if {$other eq $name} continue
    if {[dict exists $patch::beside $other] && [dict get $patch::beside $other] eq $name} {
      set other_gate [lsearch -inline -index 0 $::gates $other]
      lappend loads {*}[lindex [end_places $other {*}[lrange $other_gate 1 end]] 1]
    } else {
      lappend loads [dict get $::place $other]
    }
  }
  list $driver $loads
}

proc longer_wire {ends x y} {
  lassign $ends driver loads
  lassign $driver dx dy
  set longest [expr {abs($x - $dx) + abs($y - $dy)}]
  foreach load $loads {
    lassign $load lx ly
    set longest [expr {max($longest, abs($x - $lx) + abs($y - $ly))}]
  }
  return $longest
}

set binding [dict create]
set refused {}
proc bind_cells {waiting} {
  global gates place bound binding free refused stand_ins users reach dbu
  while {[llength $waiting] > 0} {
    set gate [lindex [lsort -integer -decreasing -stride 2 -index 0 [concat {*}[lmap gate $waiting {list [ties $gate] $gate}]]] 1]
    set waiting [lsearch -all -inline -not -exact $waiting $gate]
    lassign $gate name kind out inputs
    lassign [dict get $place $name] x y

    # A flop and the gate at its input sit together, in one group if they can,
    # unless that gate is a repeater
    set partner ""
    if {[dict exists $patch::midway $name] || [dict exists $patch::beside $name]} {
    } elseif {$kind eq "flop"} {
      set partner [lsearch -inline -index 2 $gates [lindex $inputs 0]]
    } elseif {[llength [dict get $users $out]] == 2} {
      foreach other [dict get $users $out] {
        set candidate_gate [lsearch -inline -index 0 $gates $other]
        if {$other ne $name && [lindex $candidate_gate 1] eq "flop"} {
          set partner $candidate_gate
        }
      }
    }
    if {$partner ne "" && [dict exists $patch::midway [lindex $partner 0]]} {
      set partner ""
    }
    if {$partner ne "" && [dict exists $bound [lindex $partner 0]]} {
      lassign [dict get $place [lindex $partner 0]] x y
    }
    if {[dict exists $patch::beside $name]} {
      lassign [dict get $place [dict get $patch::beside $name]] x y
    }
    set choices [list $kind [lrange $inputs 0 end]]
    if {[dict exists $stand_ins $kind]} {
      foreach {other ties} [dict get $stand_ins $kind] {
        set mapped {}
        set next 0
        foreach tie $ties {
          if {$tie eq "0" || $tie eq "1"} {
            lappend mapped $tie
          } else {
            lappend mapped [lindex $inputs $next]
            incr next
          }
        }
        lappend choices $other $mapped
      }
    }
    set best ""
    set repeater [dict exists $patch::midway $name]
    if {$repeater} {
      set ends [end_places $name $kind $out $inputs]
    }
    foreach {candidate mapped} $choices {
      if {![dict exists $free $candidate]} continue
      foreach inst [dict get $free $candidate] {
        lassign [centre $inst] sx sy
        set distance [expr {hypot($sx - $x, $sy - $y)}]
        if {$repeater} {
          set cost [longer_wire $ends $sx $sy]
          if {$best eq "" || $cost < [lindex $best 4]} {
            set best [list $inst $candidate $distance $mapped $cost]
          }
        } elseif {$distance <= $reach && ($best eq "" || $distance < [lindex $best 2])} {
          set best [list $inst $candidate $distance $mapped]
        }
      }
      if {$best ne "" && !$repeater} break
    }
    if {$repeater && $best ne ""} {
      puts [format "Repeater %s: its longer wire %.1f um" $name [expr {[lindex $best 4] / $dbu}]]
    }
    if {$best eq ""} {
      lappend refused [format "%s (%s) at (%.1f, %.1f) um" $name $kind [expr {$x / $dbu}] [expr {$y / $dbu}]]
      continue
    }
    lassign $best inst candidate distance mapped
    dict set binding $name [list $inst $candidate $mapped $distance]
    dict set free $candidate [lsearch -all -inline -not -exact [dict get $free $candidate] $inst]
    dict set place $name [centre $inst]
    dict set bound $name 1
    relax 4
  }
}

proc check_refused {} {
  if {[llength $::refused] > 0} {
    puts "Patch refused: no free spare within $::env(MECO_REACH_UM) um for [llength $::refused] cells:"
    foreach line $::refused {
      puts "  $line"
    }
    error "the patch needs spare types that have none left within reach"
  }
}

proc placed_later {gate} {
  expr {[dict exists $patch::midway [lindex $gate 0]] || [dict exists $patch::beside [lindex $gate 0]]}
}

bind_cells [lmap gate $gates {expr {[placed_later $gate] ? [continue] : $gate}}]
check_refused

# Improvement
# The greedy binding leaves some long wires behind it. Each cell in turn moves
# to a free spare of its kind, or else swaps places with a cell of its kind,
# where the wires on its nets get shorter, as long as both stay within reach
# of their places. A wire driven by a spare gate counts twice, one driven by a
# register, a spare flop or a spare buffer once, since buffers are there to
# drive the long wires.
set net_cells [dict create]
foreach gate $gates {
  lassign $gate name kind out inputs
  foreach net [concat [list $out] $inputs] {
    if {$net ni {0 1}} {
      dict lappend net_cells $net $name
    }
  }
}

proc net_length {net moved x y} {
  set xs {}
  set ys {}
  if {[dict exists $::anchor $net]} {
    lassign [dict get $::anchor $net] ax ay
    lappend xs $ax
    lappend ys $ay
  }
  foreach cell [dict get $::net_cells $net] {
    if {$cell eq $moved} {
      lappend xs $x
      lappend ys $y
    } else {
      lassign [dict get $::place $cell] cx cy
      lappend xs $cx
      lappend ys $cy
    }
  }
  set weight [expr {[dict exists $::driver_kind $net] && [dict get $::driver_kind $net] ni {flop buf} ? 2 : 1}]
  expr {$weight * ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}
}

proc cell_cost {gate x y} {
  lassign $gate name kind out inputs
  set cost 0
  foreach net [lsort -unique [concat [list $out] $inputs]] {
    if {$net ni {0 1}} {
      set cost [expr {$cost + [net_length $net $name $x $y]}]
    }
  }
  return $cost
}

set driver_kind [dict create]
foreach gate $gates {
  dict set driver_kind [lindex $gate 2] [lindex $gate 1]
}
set home [dict create]
foreach gate $gates {
  lassign [dict get $place [lindex $gate 0]] x y
  dict set home [lindex $gate 0] [list $x $y]
}
set improved 0
for {set pass 0} {$pass < 4} {incr pass} {
  foreach gate $gates {
    lassign $gate name kind out inputs
    if {[placed_later $gate]} continue
    lassign [dict get $binding $name] inst candidate mapped distance
    lassign [dict get $place $name] x y
    lassign [dict get $home $name] hx hy
    set now [cell_cost $gate $x $y]
    set best ""
    foreach other [dict get $free $candidate] {
      lassign [centre $other] ox oy
      if {hypot($ox - $hx, $oy - $hy) > $reach || hypot($ox - $x, $oy - $y) > 25 * $dbu} continue
      set cost [cell_cost $gate $ox $oy]
      if {$cost < $now && ($best eq "" || $cost < [lindex $best 1])} {
        set best [list $other $cost]
      }
    }
    if {$best ne ""} {
      set other [lindex $best 0]
      dict set free $candidate [concat [lsearch -all -inline -not -exact [dict get $free $candidate] $other] [list $inst]]
      dict set binding $name [list $other $candidate $mapped [expr {hypot([lindex [centre $other] 0] - $hx, [lindex [centre $other] 1] - $hy)}]]
      dict set place $name [centre $other]
      incr improved
      continue
    }

    # A swap with a cell bound to a spare of the same kind nearby
    foreach other_gate $gates {
      set other_name [lindex $other_gate 0]
      if {$other_name eq $name || [placed_later $other_gate]} continue
      lassign [dict get $binding $other_name] other_inst other_candidate other_mapped
      if {$other_candidate ne $candidate} continue
      lassign [dict get $place $other_name] ox oy
      if {hypot($ox - $x, $oy - $y) > 25 * $dbu} continue
      lassign [dict get $home $other_name] ohx ohy
      if {hypot($ox - $hx, $oy - $hy) > $reach || hypot($x - $ohx, $y - $ohy) > $reach} continue
      set before [expr {$now + [cell_cost $other_gate $ox $oy]}]
      dict set place $name [list $ox $oy]
      dict set place $other_name [list $x $y]
      set after [expr {[cell_cost $gate $ox $oy] + [cell_cost $other_gate $x $y]}]
      if {$after < $before} {
        dict set binding $name [list $other_inst $candidate $mapped [expr {hypot($ox - $hx, $oy - $hy)}]]
        dict set binding $other_name [list $inst $candidate $other_mapped [expr {hypot($x - $ohx, $y - $ohy)}]]
        incr improved
        break
      }
      dict set place $name [list $x $y]
      dict set place $other_name [list $ox $oy]
    }
  }
}
puts "Cells moved to shorten their wires: $improved"

# Repeaters between their ends' final places, and then the cells beside them
bind_cells [lmap gate $gates {expr {[dict exists $patch::midway [lindex $gate 0]] ? $gate : [continue]}}]
bind_cells [lmap gate $gates {expr {[dict exists $patch::beside [lindex $gate 0]] ? $gate : [continue]}}]
check_refused

# Wiring of the netlist
set changed [dict create]
proc patch_net {name} {
  if {[dict exists $::net_of $name]} {
    return [dict get $::net_of $name]
  }
  set net [odb::dbNet_create $::block "meco_$name"]
  dict set ::net_of $name $net
  return $net
}

proc tie_net {inst value} {
  regexp {^(.*_\d+)_[a-z0-9]+_\d+$} [$inst getName] -> group
  set kind [expr {$value ? "tiehi" : "tielo"}]
  set tie [$::block findInst ${group}_${kind}_0]
  if {$tie eq "NULL"} {
    error "no $kind cell in the group of [$inst getName]"
  }
  set iterm [$tie findITerm [expr {$value ? "H" : "L"}]]
  if {[$iterm getNet] eq "NULL"} {
    $tie setDoNotTouch 0
    $iterm connect [odb::dbNet_create $::block "[$tie getName]_high"]
    $tie setDoNotTouch 1
  }
  return [$iterm getNet]
}

# Flops first, whose outputs are the scan links that already exist
foreach gate $gates {
  lassign $gate name kind out inputs
  if {$kind ne "flop"} continue
  set inst [lindex [dict get $binding $name] 0]
  dict set net_of $out [[$inst findITerm QN] getNet]
}

set used {}
set bared [dict create]
foreach gate $gates {
  lassign $gate name kind out inputs
  lassign [dict get $binding $name] inst candidate mapped
  $inst setDoNotTouch 0
  set pin_names [dict get $pins $candidate]
  foreach pin $pin_names net_name $mapped {
    set iterm [$inst findITerm $pin]
    dict set changed [[$iterm getNet] getName] 1
    dict set bared [[$iterm getNet] getName] 1
    $iterm disconnect
    if {$net_name in {0 1}} {
      set net [tie_net $inst $net_name]
    } else {
      set net [patch_net $net_name]
    }
    $iterm connect $net
    dict set changed [$net getName] 1
  }
  if {$candidate ne "flop"} {
    set net [patch_net $out]
    [$inst findITerm Y] connect $net
    dict set changed [$net getName] 1
  } else {
    dict set changed [[[$inst findITerm QN] getNet] getName] 1
  }
  lappend used [list [$inst getName] $name $kind $candidate [format %.1f [expr {[lindex [dict get $binding $name] 3] / $dbu}]]]
}
foreach entry $moved {
  lassign $entry iterm new
  dict set changed [[$iterm getNet] getName] 1
  dict set bared [[$iterm getNet] getName] 1
  $iterm disconnect
  set net [patch_net $new]
  $iterm connect $net
  dict set changed [$net getName] 1
}

# A changed net that lost a pin loses its wiring, to be routed again on the
# lower layers. A net that only gained pins keeps its wiring, and the router
# adds the branches to it. Routed afresh, such a net had to reach its old pins
# in a dense spot on other tracks, and one of them kept a spacing fault.
set unrouted 0
foreach name [dict keys $bared] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}

# Records
set handle [open $::env(RESULTS_DIR)/meco_changed_nets.txt w]
puts $handle [join [lsort [dict keys $changed]] "\n"]
close $handle
set handle [open $::env(RESULTS_DIR)/meco_used_spares.txt w]
puts $handle "# spare\tpatch cell\tkind\tspare kind\tdistance um"
foreach entry [lsort -index 0 $used] {
  puts $handle [join $entry "\t"]
}
close $handle

set kinds [dict create]
foreach entry $used {
  dict incr kinds [lindex $entry 3]
}
puts "Spares used: [join [lmap kind [lsort [dict keys $kinds]] {format "%s %d" $kind [dict get $kinds $kind]}] {, }]"
puts "Spares left: [join [lmap kind [lsort [dict keys $free]] {format "%s %d" $kind [llength [dict get $free $kind]]}] {, }]"
puts "Nets changed: [dict size $changed], of them $unrouted unrouted and [expr {[dict size $changed] - [dict size $bared]}] kept with their wiring"
write_def $::env(RESULTS_DIR)/meco_patched.def
