# Flow settings for dpd_fast, interface version 2 at 1,228.80 MHz, on ASAP7
# with the late kit update. Outline, pins, grid and floorplan are the block's.
# The root Makefile passes the late kit's libraries, LEFs and wire values, and
# the grade's constraints with the block's inlined.
include $(dir $(DESIGN_CONFIG))config.mk

export SDC_FILE = $(FAST_SDC_FILE)
export DPD_SDC = $(SDC_FILE)

# Floorplan
# The pins are the block's, as placed in its routed layout. Placed afresh,
# the pin placer moved the scan and TX output groups by 0.9 and 1.9 um,
# because version 2's netlist pulls on them differently.
export PIN_PLACEMENT_TCL = $(FLOW_DIR)/dpd_pins.tcl

# Timing repair
# Every setup repair first runs with SLVT logic barred, and takes SLVT only
# for the paths that still fail (flow/lvt_first.tcl).
export REPAIR_LVT_FIRST = 1
