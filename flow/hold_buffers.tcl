# Hold buffer counts

# Returns the hold buffers in the block and those of them in front of macro
# inputs, counted back from each macro input pin.
proc hold_buffer_counts {} {
  set block [ord::get_db_block]
  set hold [dict create]
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
      dict set hold [$inst getName] $inst
    }
  }
  set total [dict size $hold]
  set on_macros 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      while {1} {
        set driver ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
        if {$driver eq "" || ![dict exists $hold [$driver getName]]} break
        incr on_macros
        dict unset hold [$driver getName]
        set net [[$driver findITerm A] getNet]
      }
    }
  }
  list $total $on_macros
}
