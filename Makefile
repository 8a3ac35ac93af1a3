# Build of the dpd block: synthesis, floorplan and placement

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
SIGNOFF_DIR ?= /opt/signoff
THREADS ?= 8

DESIGN_JSON ?= design.json
DESIGN_TOP = dpd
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

# Kit views at the slow corner, macros last
STDCELL_GROUPS = AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
                 SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz
SLOW_LIB_FILES = $(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,$(subst %,$(vt),$(STDCELL_GROUPS)))) \
                 $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
LEF_FILES = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef

# Build products
SYNTH_DIR = $(BUILD_DIR)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/dpd.v
FLOW_WORK = $(BUILD_DIR)/flow
RESULTS = $(FLOW_WORK)/results/asap7/dpd/base
PLACE_DIR = $(BUILD_DIR)/place
PLACED_DEF = $(PLACE_DIR)/dpd.def
PLACED_NETLIST = $(PLACE_DIR)/dpd.v
EQUIV_DIR = $(BUILD_DIR)/equivalence

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
       SYNTH_NETLIST=$(CURDIR)/$(SYNTH_NETLIST) \
       NUM_CORES=$(THREADS)

.PHONY: all synth floorplan place check check-case equiv image early counts clean
.DELETE_ON_ERROR:

all: place

# Synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk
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

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb flow/config.mk flow/floorplan.tcl \
                            flow/scan_replace.tcl flow/pdn.tcl flow/floorplan_views.tcl
	$(ORFS) do-floorplan

# Placement, with scan chains stitched after a first global placement and a
# timing repair on the legal placement
place: $(PLACED_DEF)

$(RESULTS)/3_6_place_repair_timing.odb: $(RESULTS)/2_floorplan.odb flow/scan_stitch.tcl flow/repair_place.tcl
	$(ORFS) do-place do-3_6_place_repair_timing

$(PLACED_DEF): $(RESULTS)/3_6_place_repair_timing.odb flow/place_report.tcl $(FUNC_SDC)
	mkdir -p $(PLACE_DIR)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_7_place_report \
	  PLACED_DEF=$(CURDIR)/$(PLACED_DEF) PLACED_NETLIST=$(CURDIR)/$(PLACED_NETLIST)

# Checks of the placed block
check: $(PLACED_DEF)
	python3 scripts/check_layout.py --def $(PLACED_DEF) --floorplan-def $(RESULTS)/2_floorplan.def \
	  --config flow/config.mk --synth-netlist $(SYNTH_NETLIST) --lef $(LEF_FILES)

# A hand-written layout, as CASE.def with its netlist CASE.v
check-case:
	python3 scripts/check_layout.py --def $(CASE).def --floorplan-def $(CASE).def \
	  --config flow/config.mk --synth-netlist $(CASE).v --lef $(LEF_FILES)

equiv: $(PLACED_DEF)
	$(prove_equivalence)

image: $(PLACE_DIR)/dpd.png

$(PLACE_DIR)/dpd.png: $(PLACED_DEF) scripts/layout_image.tcl
	LEF_FILES="$(LEF_FILES)" LAYOUT_DEF=$(PLACED_DEF) LAYOUT_IMAGE=$(CURDIR)/$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/layout_image.tcl > $(PLACE_DIR)/image.log 2>&1
	test -s $@

early: $(PLACED_DEF)
	signoff run signoff/dpd.toml --early $(PLACED_DEF) -j $(THREADS)

# Cell counts at both accepted sizes of the tap array
counts:
	$(MAKE) synth BUILD_DIR=$(BUILD_DIR)/taps3 TAPS=3
	$(MAKE) synth BUILD_DIR=$(BUILD_DIR)/taps2 TAPS=2

# The build folder itself may be a link, so only its contents go.
clean:
	rm -rf $(SYNTH_DIR) $(FLOW_WORK) $(PLACE_DIR) $(EQUIV_DIR) $(BUILD_DIR)/taps3 $(BUILD_DIR)/taps2
