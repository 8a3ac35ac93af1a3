# LVT before SLVT in setup repair
# Each setup repair first runs with the SLVT logic cells barred, and a second
# run may take SLVT only for the paths that still fail. At SS and 100 C, where
# idle power is measured, an SLVT NAND2 leaks about six times an LVT one.

proc repair_setup_lvt_first {repair args} {
  set slvt [get_lib_cells *_ASAP7_75t_SL]
  set_dont_use $slvt
  puts "Setup repair with SLVT barred"
  $repair -setup {*}$args
  unset_dont_use $slvt
  set_dont_use $::env(DONT_USE_CELLS)
  puts "SLVT allowed again for the paths that still fail"
}

# The global route step calls the stock helper for setup and hold together.
proc lvt_first_wrap_helper {} {
  if {[llength [info commands repair_timing_helper_stock]] > 0} {
    return
  }
  rename repair_timing_helper repair_timing_helper_stock
  proc repair_timing_helper {args} {
    if {"-hold" ni $args} {
      repair_setup_lvt_first repair_timing_helper_stock
    }
    repair_timing_helper_stock {*}$args
  }
}
