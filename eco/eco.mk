# Late kit update, applied to a copy of the installed kit

LATEKIT_DIR ?= $(BUILD_DIR)/latekit
LATEKIT_THREADS ?= 4

# Kit files, named as the flow names them, at every corner
LATEKIT_CORNERS = SS TT FF
LATEKIT_LIB_FILES := $(foreach corner,$(LATEKIT_CORNERS), \
                      $(subst _SS_,_$(corner)_,$(filter $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_%,$(SLOW_LIB_FILES))))
LATEKIT_LEF_FILES := $(filter $(PLATFORM_DIR)/lef/asap7sc7p5t_%,$(LEF_FILES))
LATEKIT_TECH_LEF := $(filter $(PLATFORM_DIR)/lef/asap7_tech_%,$(LEF_FILES))
LATEKIT_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
LATEKIT_SET_RC := $(PLATFORM_DIR)/setRC.tcl

.PHONY: latekit

latekit: $(LATEKIT_DIR)/summary.txt

$(LATEKIT_DIR)/summary.txt: eco/latekit.py scripts/cell_counts.py $(LATEKIT_LIB_FILES) $(LATEKIT_LEF_FILES) \
                            $(LATEKIT_TECH_LEF) $(LATEKIT_RULES) $(LATEKIT_SET_RC)
	PYTHONPATH=scripts PYTHONDONTWRITEBYTECODE=1 python3 eco/latekit.py --out $(LATEKIT_DIR) --platform $(PLATFORM_DIR) \
	  --threads $(LATEKIT_THREADS) --lib $(LATEKIT_LIB_FILES) --lef $(LATEKIT_LEF_FILES) \
	  --tech-lef $(LATEKIT_TECH_LEF) --rcx-rules $(LATEKIT_RULES) --set-rc $(LATEKIT_SET_RC)

# ECO on the signed-off database
# The flow runs as its variant eco, with the late kit's libraries, extraction
# rules and wire values in place of the installed ones. The SLVT sequential
# libraries are left out, because the update empties them.
ECO_VARIANT ?= eco
ECO_RESULTS = $(FLOW_WORK)/results/asap7/dpd/$(ECO_VARIANT)
ECO_DIR ?= $(BUILD_DIR)/eco
# The late kit's wire capacitance takes a few ps of setup slack. The ECO gives
# them back, so that the block keeps at least the 20 ps at SS that it was
# signed off with and the chip loses no margin to the update. The flow's
# extraction reads about 8 ps below sign-off's, so it aims at 15 ps.
ECO_SETUP_MARGIN ?= 15
ECO_HOLD_MARGIN ?= -0.1
latekit_libs = $(filter-out %_SEQ_SLVT_$(1)_nldm_220123.lib,$(subst $(PLATFORM_DIR)/lib/NLDM,$(abspath $(LATEKIT_DIR))/lib/NLDM, \
                 $(filter $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_%,$(subst _SS_,_$(1)_,$(SLOW_LIB_FILES))))) \
               $(filter $(PLATFORM_DIR)/lib/NLDM/fakeram%,$(SLOW_LIB_FILES))
ORFS_ECO = $(ORFS_CORNERS) FLOW_VARIANT=$(ECO_VARIANT) \
           LIB_FILES="$(call latekit_libs,SS)" SLOW_LIB_FILES="$(call latekit_libs,SS)" \
           FAST_LIB_FILES="$(call latekit_libs,FF)" RCX_RULES=$(CURDIR)/$(LATEKIT_DIR)/rcx_patterns.rules \
           LAYER_PARASITICS_FILE=$(CURDIR)/$(LATEKIT_DIR)/setRC.tcl

.PHONY: eco

eco: $(ECO_DIR)/dpd.def

$(ECO_RESULTS)/6_1_fill.odb: $(ROUTED_DEF) $(LATEKIT_DIR)/summary.txt eco/eco.tcl eco/eco.mk
	rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_eco_start.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_eco_start.sdc
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_REPAIR_ARGS="$(ECO_REPAIR_ARGS)" > /dev/null
	grep -E '^(Banned|Signed-off|ECO cells|Nets routed|After the ECO)' $(FLOW_WORK)/logs/asap7/dpd/$(ECO_VARIANT)/6_0_eco.log
	test -s $@

$(ECO_DIR)/dpd.def: $(ECO_RESULTS)/6_1_fill.odb flow/final_prepare.tcl flow/final_timing.tcl
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS_ECO) do-6_report do-gds
	mkdir -p $(ECO_DIR)
	cp $(ECO_RESULTS)/6_final.gds $(ECO_DIR)/dpd.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_DIR)/dpd.v
	cp $(ECO_RESULTS)/6_final.def $@

# Bounds of the ECO: outline, pins, macros and grid as signed off, no banned
# cell, and at most 10% of the instances changed
ECO_START_DEF ?= $(ROUTED_DEF)
ECO_DEF ?= $(ECO_DIR)/dpd.def
ECO_CHANGE_LIMIT_PCT = 10

.PHONY: check-eco checks-eco paths-eco equiv-eco

# The ECO's routed netlist against the RTL, by the proof of make equiv
equiv-eco: EQUIV_NETLIST = $(ECO_DIR)/dpd.v
equiv-eco: EQUIV_DIR = $(BUILD_DIR)/equivalence_eco
equiv-eco: $(ECO_DIR)/dpd.def
	$(prove_equivalence)

check-eco:
	$(call require,$(ECO_START_DEF),ECO BOUNDS)
	$(call require,$(ECO_DEF),ECO BOUNDS)
	@PYTHONPATH=scripts PYTHONDONTWRITEBYTECODE=1 python3 eco/check_eco.py --start $(ECO_START_DEF) --eco $(ECO_DEF) \
	  --limit-pct $(ECO_CHANGE_LIMIT_PCT) $(foreach macro,$(MACRO_MASTERS),--macro $(macro))

ECO_BOUNDS_CASE = check-eco ECO_START_DEF=tests/cases/eco_start.def ECO_DEF=tests/cases/eco_over_bounds.def

# The project's own checks again on the ECO's layout, timed with the late kit,
# and its worst paths for the run record
ECO_CHECK_ARGS = CHECK_ROUTE_DIR=$(ECO_DIR) CHECK_DIR=$(BUILD_DIR)/checks_eco \
  SLOW_LIB_FILES="$(call latekit_libs,SS)" CHECK_RCX_RULES=$(CURDIR)/$(LATEKIT_DIR)/rcx_patterns.rules \
  CHECK_WIRE_RC=$(CURDIR)/$(LATEKIT_DIR)/setRC.tcl

checks-eco: check-eco
	$(MAKE) --no-print-directory checks $(ECO_CHECK_ARGS)

paths-eco:
	$(MAKE) --no-print-directory paths $(ECO_CHECK_ARGS)

# Hand-off views of the ECO's database, timed and extracted with the late kit
VIEWS_ECO_NAME ?= dpd_eco

.PHONY: views-eco

views-eco: $(ECO_DIR)/dpd.def
	$(MAKE) --no-print-directory views VIEWS_NAME=$(VIEWS_ECO_NAME) VIEWS_ODB=$(ECO_RESULTS)/6_final.odb \
	  VIEWS_GDS=$(ECO_RESULTS)/6_final.gds VIEWS_RCX_RULES=$(LATEKIT_DIR)/rcx_patterns.rules \
	  VIEWS_LIB_FILES_SS="$(call latekit_libs,SS)" VIEWS_LIB_FILES_TT="$(call latekit_libs,TT)" \
	  VIEWS_LIB_FILES_FF="$(call latekit_libs,FF)"
