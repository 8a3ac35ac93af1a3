# Parasitics for the project's timing and power scripts

# Reads spef if given, else extracts a routed layout into extracted_spef, else
# estimates from the placement. Returns what was done.
proc load_parasitics {spef extracted_spef} {
  set wired 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      incr wired
    }
  }
  if {$spef ne ""} {
    read_spef $spef
    return "read from $spef"
  }
  if {$wired > 0} {
    # Timing sees the extraction only once it has been written and read back.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(CHECK_RCX_RULES)
    write_spef $extracted_spef
    read_spef $extracted_spef
    return "extracted from the wires of $wired nets"
  }
  source $::env(CHECK_WIRE_RC)
  estimate_parasitics -placement
  return "estimated from the placement"
}
