# Before the clock tree

set block [ord::get_db_block]

# Scan enable
# From here on the flow times shift and functional paths together, so that hold
# repair covers the scan chains too. The case analysis that holds scan_en low
# stays in the functional constraints for sign-off.
unset_case_analysis [get_ports scan_en]

# Macro clock pins
# The tree builder would give the macros a subtree of their own, clocked far from
# their registers, so their clock pins leave the clock nets until the tree stands.
set ::macro_clock_nets [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  dict set ::macro_clock_nets [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
puts "Macro clock pins held off the tree: [dict size $::macro_clock_nets]"
