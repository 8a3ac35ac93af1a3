# Flow settings for dpd_fast, interface version 2 at 1,228.80 MHz, on ASAP7
# with the late kit update. Outline, pins, grid and floorplan are the block's.
# The root Makefile passes the late kit's libraries, LEFs and wire values, and
# the grade's constraints with the block's inlined.
include $(dir $(DESIGN_CONFIG))config.mk

export SDC_FILE = $(FAST_SDC_FILE)
export DPD_SDC = $(SDC_FILE)

# Timing repair
# Every setup repair first runs with SLVT logic barred, and takes SLVT only
# for the paths that still fail (flow/lvt_first.tcl).
export REPAIR_LVT_FIRST = 1
