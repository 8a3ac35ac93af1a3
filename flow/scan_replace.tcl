# Scan flops in place of plain flops, before placement

set block [ord::get_db_block]

# Reset synchronizers
# Their two stages stay plain flops and out of the chains. The first stage reads
# a reset pin, the second the first stage, through buffers and inverters only.
proc flops_fed_by {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match *DFF* $master]} {
      lappend flops $inst
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend flops {*}[flops_fed_by [$output getNet]]
        }
      }
    }
  }
  return $flops
}

set synchronizer {}
foreach port {rst_n axi_rst_n} {
  foreach first [flops_fed_by [[$block findBTerm $port] getNet]] {
    lappend synchronizer $first
    foreach output [$first getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend synchronizer {*}[flops_fed_by [$output getNet]]
      }
    }
  }
}
set synchronizer [lsort -unique $synchronizer]
puts "Reset synchronizer flops kept out of scan: [llength $synchronizer]"
foreach inst $synchronizer {
  puts "  [$inst getName] ([[$inst getMaster] getName])"
}

# Swap
# DFFHQNxN has the scan twin SDFHxN with the same D, CLK and QN pins. The pin
# counts differ, so each flop is rebuilt under its own name and joins its
# region again.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(R|L)$} $master -> drive flavor]} {
    if {[string match *DFF* $master]} {
      incr kept
    }
    continue
  }
  if {$inst in $synchronizer} {
    incr kept
    continue
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_$flavor] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  incr swapped
}
puts "Scan flops: $swapped swapped, $kept flops left plain"
