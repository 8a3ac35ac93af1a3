# ECO for the late kit update, on the signed-off block

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set_dont_use $::env(DONT_USE_CELLS)

proc worst_slacks {label} {
  foreach corner {slow fast} {
    puts [format "%s, %s: setup %.1f ps, hold %.1f ps" $label $corner \
      [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
  }
}

proc extract {name} {
  set spef $::env(RESULTS_DIR)/$name.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Cells as signed off, fillers aside, since the ECO lays them anew
set start_master [dict create]
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    dict set start_master [$inst getName] [[$inst getMaster] getName]
  }
}

# Banned cells
# The late kit's libraries lack them. A fractional-drive cell becomes the same
# function at the smallest whole drive, and an SLVT flop its LVT twin. A cell
# with no such twin cannot be taken by a swap, and stops the ECO.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  set twin ""
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG)(.*)_ASAP7_75t_SL$} $name -> kind rest]} {
    set twin ${kind}${rest}_ASAP7_75t_L
  } elseif {[regexp {^([A-Za-z0-9]+?)x\d*p\d+(_ASAP7_75t_(?:R|L|SL))$} $name -> function suffix]} {
    if {[string match {*TAPCELL*} $name] || [string match {FILLER*} $name] || [string match {DECAP*} $name]} continue
    foreach drive {x1 x2 x3 x4} {
      if {[$db findMaster ${function}${drive}${suffix}] ne "NULL" &&
          [get_lib_cells -quiet */${function}${drive}${suffix}] ne ""} {
        set twin ${function}${drive}${suffix}
        break
      }
    }
  } else {
    continue
  }
  if {$twin eq "" || [$db findMaster $twin] eq "NULL"} {
    error "banned cell [$inst getName] ($name) has no allowed twin"
  }
  $inst swapMaster [$db findMaster $twin]
  incr swapped
}
puts "Banned cells swapped for their twins: $swapped"

# Timing with the late kit's wire capacitance
extract eco_start
worst_slacks "Signed-off layout with the late kit"

# Repair
# Cells keep their places, the clock tree stays, and no cone of logic is
# rebuilt, so that the netlist differs from the signed-off one only by sizes
# and buffers. The repair mends only what the late kit breaks: a hold margin
# just under zero keeps it from padding ends that already meet hold.
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -repair_tns 100 \
  -verbose {*}$::env(ECO_REPAIR_ARGS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose {*}$::env(ECO_REPAIR_ARGS)

# Changed cells
set changed [dict create]
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_master $name]} {
    incr added
    dict set changed $name $inst
  } elseif {[dict get $start_master $name] ne [[$inst getMaster] getName]} {
    incr resized
    dict set changed $name $inst
  }
}
set removed 0
dict for {name master} $start_master {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "ECO cells: $added added, $resized resized, $removed removed"

# Legalization of the changed cells alone
# Every other cell is locked for the legalizer and released after it.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of the nets that changed cells touch
set touched [dict create]
dict for {name inst} $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Nets routed again: [dict size $touched]"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect

extract eco_end
worst_slacks "After the ECO"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
