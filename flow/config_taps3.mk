# Flow settings for dpd_taps3, the block at three taps per branch, on ASAP7
# with the late kit update. Every setting is the block's but the name, the
# wrapper level and the outline. The root Makefile passes the late kit's
# libraries, LEFs and wire values.
include $(dir $(DESIGN_CONFIG))config.mk

# Design
export DESIGN_NAME = dpd_taps3

# The wrapper instantiates the block as u_dpd, so every unit's cells carry
# that name first.
export UNIT_PREFIX = u_dpd.

# Floorplan
# Sized once, at the derivative's first synthesis, by the block's rule: 1.5:1,
# 52% at the floorplan, 2 um margins, the core snapped to the row grid.
export DIE_AREA = 0 0 219.240 147.493
export CORE_AREA = 2.052 2.160 217.188 145.260

# The pins are held where release 1.2 placed them, as for the block
# (scripts/pin_file.py on that release's routed DEF).
export PIN_PLACEMENT_TCL = $(FLOW_DIR)/dpd_taps3_pins.tcl

# The array's band takes 172 of the core's 215 um at its 55% density, so
# u_basis and u_combiner sit mostly in the north corners beside the store
# macros, and 50% more accumulator and coefficient wires meet u_store. The
# store channel is therefore 50 um wide, against the block's 35.
export STORE_CHANNEL = 50

# Global route
# M6 carries every horizontal wire over the macro rows. With the block's 15%
# reserve it ended two or three tracks over at gcells beside the macros, with
# free tracks, in every floorplan tried, so the derivative keeps 10% of it.
export M6_ADJUSTMENT = 0.10

# Timing repair
# The repairs after placement, the clock tree and global route aim 15 ps above
# zero, to keep about the block's 20 ps of setup margin at sign-off. It cost
# about 100 more SLVT cells and 5 um2 (run taps3_route_03).
export SETUP_SLACK_MARGIN = 15
