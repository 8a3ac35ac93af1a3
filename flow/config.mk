# Flow settings for dpd on ASAP7, by stage

# Design
export DESIGN_NAME = dpd
export PLATFORM = asap7
FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
export SDC_FILE = $(PROJECT_DIR)/constraints/dpd_func.sdc

# The later steps no longer see SDC_FILE, so the report step reads this name.
export DPD_SDC = $(SDC_FILE)

# Libraries
# RVT comes first, so that tie, tap and fill cells are RVT. LVT and SLVT are
# there for the logic that timing needs.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# The platform sets its own list after this file is read, so the override keeps
# ours. Scan flops come only from the scan script and clock gates only from the
# RTL. Repair may still size the scan flops, but never to SLVT.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* SDFL* DHL* DLL* \
                                 ICG* *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL

# Synthesis
export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)

# Floorplan
# Each capture channel holds the 1 um macro halos on both sides, so 7 um leaves
# 5 um of rows. The store channel starts at 35 um, because the tree, repair and
# hold buffers add about 70% to u_store's cells there and both macros' pin
# edges face it. The floorplan script widens it further when u_store needs more
# room.
# The outline is fixed. It was sized once, at RTL freeze, so that the
# synthesized cells and the ten macros filled 52% of a core 1.5 times as wide
# as tall with 2 um margins, and the core then snapped to the row grid. The
# chip plans with these numbers, so a later netlist no longer moves them.
export DIE_AREA = 0 0 208.502 140.341
export CORE_AREA = 2.052 2.160 206.496 138.240
export CAPTURE_CHANNEL = 7
export STORE_CHANNEL = 35
export STORE_CHANNEL_DENSITY = 55
export BAND_DENSITY = 0.55
export REGION_DENSITY = 0.60
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M5

# The pins are held where release 1.2 placed them, so that the chip's slot
# keeps its wiring. Placed afresh, the pin placer moves the scan and TX output
# groups by up to 1.9 um whenever the netlist changes.
export PIN_PLACEMENT_TCL = $(FLOW_DIR)/dpd_pins.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl

# Synthesis leaves buffer trees to layout, and a timing repair before placement
# would only trade threshold flavours on wire-load guesses.
export REMOVE_ABC_BUFFERS = 1

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/floorplan_views.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SCAN_CHAINS = 16
export SCAN_AXI_CHAINS = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place_prepare.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/repair_place.tcl

# Spare cells
# About 2% of the standard-cell area in groups on a grid, placed after global
# placement with the legalizer left to find their sites. Eight spare flops
# hang on axi_clk in the AXI corner, the rest on clk.
export SPARE_CELLS_TCL = $(FLOW_DIR)/spare_cells.tcl
export SPARE_PREFIX = spare
export SPARE_AREA_PCT = 2
export SPARE_AXI_FLOPS = 8
export SPARE_KEEP_OUT = 2

# Corners from the clock tree on
# The root Makefile runs these stages with CORNERS = slow fast, so that hold is
# repaired at FF as well. The macros have one view, which serves both corners.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Clock tree
# The tree builder trades skew for slack unless it is bounded. The 40 ps leave
# room under the specification's 80 ps for the macro pins and for routing.
export CTS_ARGS = -max_skew 40 -apply_ndr half
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_finish.tcl
export CLOCK_SKEW_LIMIT = 80
export CLOCK_ROUTING_RESERVE = 20
export MACRO_CLOCK_EARLY = 50
export HOLD_SLACK_MARGIN = 10
export PORT_BUFFER_CELL = BUFx4_ASAP7_75t_R

# Global route
# The hook sets the layers' capacity adjustments. The stock arguments leave out
# -allow_congestion, so a route that runs out of tracks stops the flow here.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_layers.tcl

# Fill
# Decap cells placed after routing can break spacing to the wires, so the rows
# are filled with plain filler cells, of each flavour for its own implant.
override export FILL_CELLS = $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_prepare.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_timing.tcl
