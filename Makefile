# Build of the dpd block and its derivative: synthesis to GDS

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
SIGNOFF_DIR ?= /opt/signoff
THREADS ?= 8
PYTHON_EXE ?= python3

DESIGN_JSON ?= design.json
DESIGN_TOP ?= dpd
FLOW_CONFIG ?= flow/config.mk
SIGNOFF_CONFIG ?= signoff/dpd.toml
BUILD_DIR ?= build
TAPS ?=

include tools/tools.mk

empty :=
space := $(empty) $(empty)
comma := ,

# Sources
design_field = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]] or []))' $(DESIGN_JSON) $(1))
RTL_FILES := $(call design_field,files)
RTL_INCLUDES := $(call design_field,inc)
RTL_PARAMETERS := $(if $(TAPS),TAPS=$(TAPS))
FUNC_SDC = constraints/dpd_func.sdc
SYNTH_SDC ?= $(FUNC_SDC)

# Kit views at the slow corner, macros last
STDCELL_GROUPS = AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
                 SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz
SLOW_LIB_FILES = $(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,$(subst %,$(vt),$(STDCELL_GROUPS)))) \
                 $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
LEF_FILES = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
SET_RC_FILE = $(PLATFORM_DIR)/setRC.tcl

# Build products
SYNTH_DIR = $(BUILD_DIR)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_TOP).v
FLOW_WORK = $(BUILD_DIR)/flow
RESULTS = $(FLOW_WORK)/results/asap7/$(DESIGN_TOP)/base
PLACE_DIR = $(BUILD_DIR)/place
PLACED_DEF = $(PLACE_DIR)/$(DESIGN_TOP).def
PLACED_NETLIST = $(PLACE_DIR)/$(DESIGN_TOP).v
ROUTE_DIR = $(BUILD_DIR)/route
ROUTED_DEF = $(ROUTE_DIR)/$(DESIGN_TOP).def
EQUIV_DIR = $(BUILD_DIR)/equivalence

ORFS = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
       WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
       SYNTH_NETLIST=$(CURDIR)/$(SYNTH_NETLIST) \
       NUM_CORES=$(THREADS) $(ORFS_KIT)

# From the clock tree on, every stage is timed at the slow and the fast corner.
ORFS_CORNERS = $(ORFS) CORNERS="slow fast"

# A DEF beside a stage's database, for the checks and pictures outside the flow
define stage_def
	$(ORFS) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=$(1)_def \
	  ODB_FILE=$(CURDIR)/$(RESULTS)/$(1).odb DEF_FILE=$(CURDIR)/$(RESULTS)/$(1).def > /dev/null
endef

.PHONY: all synth floorplan place cts grt droute fill route check check-case equiv equiv-route image route-image unit-image \
        early signoff-timing signoff counts latekit-cost clean
.DELETE_ON_ERROR:

all: place

# Synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl tools/tools.mk $(KIT_FILES)
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	@echo "Synthesis of $(DESIGN_TOP) $(RTL_PARAMETERS) into $(SYNTH_NETLIST)"
	@$(synthesize)
	python3 scripts/cell_counts.py $(SYNTH_NETLIST) | tee $(SYNTH_DIR)/cell_counts.txt

# Floorplan, with scan flops swapped in
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/1_synth.odb: $(SYNTH_NETLIST)
	mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(FLOW_CONFIG) flow/config.mk flow/floorplan.tcl \
                            flow/scan_replace.tcl flow/pdn.tcl flow/floorplan_views.tcl flow/dpd_pins.tcl
	$(ORFS) do-floorplan

# Placement, with scan chains stitched after a first global placement and a
# timing repair on the legal placement
place: $(PLACED_DEF)

$(RESULTS)/3_6_place_repair_timing.odb: $(RESULTS)/2_floorplan.odb flow/scan_stitch.tcl flow/detail_place_prepare.tcl flow/spare_cells.tcl \
                                         flow/repair_place.tcl flow/lvt_first.tcl
	$(ORFS) do-place do-3_6_place_repair_timing

$(PLACED_DEF): $(RESULTS)/3_6_place_repair_timing.odb flow/place_report.tcl $(FUNC_SDC)
	mkdir -p $(PLACE_DIR)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_7_place_report \
	  PLACED_DEF=$(CURDIR)/$(PLACED_DEF) PLACED_NETLIST=$(CURDIR)/$(PLACED_NETLIST)

# Clock trees
# The stock clock tree step reads 3_place.odb, which the flow copies from before
# the timing repair on the legal placement, so the repaired placement goes there.
cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/3_6_place_repair_timing.odb flow/cts_prepare.tcl flow/cts_finish.tcl flow/lvt_first.tcl \
                      flow/hold_buffers.tcl $(FUNC_SDC)
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	$(ORFS_CORNERS) do-cts
	$(call stage_def,4_cts)

# Global route, with repair on its parasitics, then detailed route and fill
grt: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb flow/global_route_layers.tcl flow/lvt_first.tcl
	$(ORFS_CORNERS) do-5_1_grt
	$(call stage_def,5_1_grt)

droute: $(RESULTS)/5_2_route.odb

$(RESULTS)/5_2_route.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS_CORNERS) do-5_2_route
	$(call stage_def,5_2_route)

fill: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(RESULTS)/5_2_route.odb
	$(ORFS_CORNERS) do-5_3_fillcell do-5_route do-5_route.sdc
	$(call stage_def,5_route)

# Final views: extraction and report, GDS, and the files that sign-off reads
route: $(ROUTED_DEF)

$(ROUTED_DEF): $(RESULTS)/5_route.odb flow/final_prepare.tcl flow/final_timing.tcl flow/hold_buffers.tcl
	$(ORFS_CORNERS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	mkdir -p $(ROUTE_DIR)
	cp $(RESULTS)/6_final.gds $(ROUTE_DIR)/$(DESIGN_TOP).gds
	cp $(RESULTS)/6_final.v $(ROUTE_DIR)/$(DESIGN_TOP).v
	cp $(RESULTS)/6_final.def $@

# Checks of the placed block
check: $(PLACED_DEF)
	python3 scripts/check_layout.py --def $(PLACED_DEF) --floorplan-def $(RESULTS)/2_floorplan.def \
	  --config $(FLOW_CONFIG) --synth-netlist $(SYNTH_NETLIST) --lef $(LEF_FILES)

# A hand-written layout, as CASE.def with its netlist CASE.v
check-case:
	python3 scripts/check_layout.py --def $(CASE).def --floorplan-def $(CASE).def \
	  --config flow/config.mk --synth-netlist $(CASE).v --lef $(LEF_FILES)

equiv: $(PLACED_DEF)
	$(prove_equivalence)

# The routed netlists against the RTL, by the same proof
equiv-route: EQUIV_NETLIST = $(ROUTE_DIR)/$(DESIGN_TOP).v
equiv-route: EQUIV_DIR = $(BUILD_DIR)/equivalence_route
equiv-route: $(ROUTED_DEF)
	$(prove_equivalence)

image: $(PLACE_DIR)/$(DESIGN_TOP).png

$(PLACE_DIR)/$(DESIGN_TOP).png: $(PLACED_DEF) scripts/layout_image.tcl
	LEF_FILES="$(LEF_FILES)" LAYOUT_DEF=$(PLACED_DEF) LAYOUT_IMAGE=$(CURDIR)/$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/layout_image.tcl > $(PLACE_DIR)/image.log 2>&1
	test -s $@

route-image: $(ROUTE_DIR)/$(DESIGN_TOP).png

$(ROUTE_DIR)/$(DESIGN_TOP).png: $(ROUTED_DEF) scripts/layout_image.tcl
	LEF_FILES="$(LEF_FILES)" LAYOUT_DEF=$(ROUTED_DEF) LAYOUT_IMAGE=$(CURDIR)/$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/layout_image.tcl > $(ROUTE_DIR)/image.log 2>&1
	test -s $@

# Cells coloured by unit, macros and pin groups, without wiring
unit-image: $(ROUTE_DIR)/$(DESIGN_TOP)_units.png

$(ROUTE_DIR)/$(DESIGN_TOP)_units.png: $(ROUTED_DEF) scripts/unit_picture.py
	$(PYTHON_EXE) scripts/unit_picture.py --def $(ROUTED_DEF) --lef $(LEF_FILES) --out $@ --top $(DESIGN_TOP) \
	  $(if $(UNIT_PREFIX),--prefix $(UNIT_PREFIX)) --spares spare_

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(THREADS)

# Sign-off of the routed block: slack and electrical checks between layouts,
# and the whole run, which needs about an hour and much memory.
signoff-timing: $(ROUTED_DEF)
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical --out $(BUILD_DIR)/signoff_route -j $(THREADS)

# Release: the six databases with their sign-offs, own checks, equivalence
# proofs and views. The block (dpd, its late kit ECO dpd_eco and its
# metal-only change dpd_meco) runs beside the derivative (dpd_taps3 and
# dpd_taps3_meco) followed by the faster grade dpd_fast, each sign-off at four
# threads. A whole sign-off takes up to about 19 GB, so a third lane could
# run out of memory when all three start together. The utilization check
# reads the placed DEF, which the routed layout does not need, so it is built
# here too. Each product's steps run one after another, in sub-makes at -j 1,
# and every call of the flow's Makefile runs at -j 1 (see ORFS above), because
# its do- targets have no prerequisites between them and race under a job
# server: the first release 1.2 attempt streamed the ECO's GDS before its
# final DEF was written. The block's routed layout comes first, because the
# faster grade's sign-off holds its pins to it.
.PHONY: signoff-block signoff-taps3-fast

signoff: latekit v2
	$(MAKE) -j 1 route
	$(MAKE) -j 2 signoff-block signoff-taps3-fast

signoff-taps3-fast:
	$(MAKE) -j 1 signoff-taps3
	$(MAKE) -j 1 signoff-fast

signoff-block:
	$(MAKE) -j 1 route place
	signoff run signoff/dpd.toml --out $(BUILD_DIR)/signoff_full -j 4 $(SIGNOFF_FLAGS)
	$(MAKE) -j 1 checks paths equiv-route
	$(MAKE) -j 1 eco
	signoff run signoff/dpd_eco.toml --out $(BUILD_DIR)/signoff_eco -j 4 $(SIGNOFF_FLAGS)
	$(MAKE) -j 1 checks-eco paths-eco equiv-eco
	$(MAKE) -j 1 signoff-meco
	$(MAKE) -j 1 views views-eco
	$(MAKE) -j 1 unit-image meco-image

# Cell counts at both accepted sizes of the tap array
counts:
	$(MAKE) synth BUILD_DIR=$(BUILD_DIR)/taps3 TAPS=3
	$(MAKE) synth BUILD_DIR=$(BUILD_DIR)/taps2 TAPS=2

# Cost of the late kit update: the frozen RTL synthesized once more with the
# cells that the update bans allowed, every other setting as for the block
LATE_KIT_BANNED = *xp*_ASAP7* *x1p*_ASAP7* *DFF*_ASAP7_75t_SL

latekit-cost:
	$(MAKE) synth BUILD_DIR=$(BUILD_DIR)/full_kit SYNTH_DONT_USE="$(filter-out $(LATE_KIT_BANNED),$(SYNTH_DONT_USE))"
	sed -n '/^cells\|^area/p' $(BUILD_DIR)/full_kit/synth/synth_results.txt

# The build folder itself may be a link, so only its contents go.
clean:
	rm -rf $(SYNTH_DIR) $(FLOW_WORK) $(PLACE_DIR) $(ROUTE_DIR) $(EQUIV_DIR) $(BUILD_DIR)/taps3 $(BUILD_DIR)/taps2 $(BUILD_DIR)/full_kit \
	  $(BUILD_DIR)/checks $(BUILD_DIR)/check_cases $(BUILD_DIR)/checks_eco $(ECO_DIR) $(LATEKIT_DIR) $(BUILD_DIR)/views \
	  $(TAPS3_BUILD_DIR) $(BUILD_DIR)/v2 $(BUILD_DIR)/dpd_meco $(BUILD_DIR)/dpd_taps3_meco $(FAST_BUILD_DIR)

# The project's own checks, which read the variables above
include scripts/checks.mk

# Late kit update and ECO, hand-off views
include eco/eco.mk
include eco/v2.mk
include eco/meco.mk
include flow/views.mk

# A level built on the late kit from synthesis on reads the kit copy at every
# step: libraries, LEFs, wire values and extraction rules. The names of the
# files stay the installed kit's.
ifeq ($(KIT),late)
LATEKIT_PATH := $(abspath $(LATEKIT_DIR))
LATEKIT_LIB_FILES_TT := $(call latekit_libs,TT)
LATEKIT_LIB_FILES_FF := $(call latekit_libs,FF)
SLOW_LIB_FILES := $(call latekit_libs,SS)
LEF_FILES := $(subst $(PLATFORM_DIR)/lef/asap7,$(LATEKIT_PATH)/lef/asap7,$(LEF_FILES))
SET_RC_FILE := $(LATEKIT_PATH)/setRC.tcl
KIT_FILES = $(LATEKIT_DIR)/summary.txt
ORFS_KIT = LIB_FILES="$(SLOW_LIB_FILES)" SLOW_LIB_FILES="$(SLOW_LIB_FILES)" FAST_LIB_FILES="$(LATEKIT_LIB_FILES_FF)" \
           TECH_LEF=$(firstword $(LEF_FILES)) SC_LEF=$(word 2,$(LEF_FILES)) ADDITIONAL_LEFS="$(wordlist 3,$(words $(LEF_FILES)),$(LEF_FILES))" \
           RCX_RULES=$(LATEKIT_PATH)/rcx_patterns.rules LAYER_PARASITICS_FILE=$(SET_RC_FILE)
CHECK_RCX_RULES := $(LATEKIT_PATH)/rcx_patterns.rules
CHECK_WIRE_RC := $(SET_RC_FILE)
VIEWS_RCX_RULES = $(LATEKIT_DIR)/rcx_patterns.rules
VIEWS_LIB_FILES_TT = $(LATEKIT_LIB_FILES_TT)
VIEWS_LIB_FILES_FF = $(LATEKIT_LIB_FILES_FF)
endif

# The derivative at three taps
include flow/taps3.mk

# The faster speed grade
include flow/fast.mk
