# Picture of the placed block, from its DEF
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# The grid would hide the cells, so its wires are dropped from this copy.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

set width 900
if {[info exists ::env(LAYOUT_WIDTH)]} {
  set width $::env(LAYOUT_WIDTH)
}
save_image -width $width $::env(LAYOUT_IMAGE)
