# Interface version 2 as a metal-only ECO on the spare cells of a database

MECO_VARIANT ?= meco
MECO_RESULTS = $(FLOW_WORK)/results/asap7/$(DESIGN_TOP)/$(MECO_VARIANT)
MECO_LOGS = $(FLOW_WORK)/logs/asap7/$(DESIGN_TOP)/$(MECO_VARIANT)
MECO_START_RESULTS ?= $(ECO_RESULTS)
MECO_DIR ?= $(BUILD_DIR)/dpd_meco
MECO_DESIGN_JSON ?= design_meco.json
MECO_PATCH = eco/v2/patch.tcl

# A spare is taken only within this distance of where its cell belongs, and
# the changed nets are routed on M2 to M5 alone. The patch's 150 cells gather
# in the registers' corner, where 40 um does not reach enough spares. The ECO
# runs at a fixed thread count, so that it repeats exactly.
MECO_REACH_UM ?= 50
MECO_WINDOW_UM ?= 5
MECO_BOTTOM_LAYER ?= M2
MECO_TOP_LAYER ?= M5

# Both start databases are on the late kit. A level built on it from synthesis
# on already reads the kit copy at every step.
meco_libs = $(if $(filter late,$(KIT)),$(LATEKIT_LIB_FILES_$(1)),$(call latekit_libs,$(1)))
LATEKIT_LIB_FILES_SS = $(SLOW_LIB_FILES)
MECO_THREADS ?= 4
ORFS_MECO = $(ORFS_CORNERS) FLOW_VARIANT=$(MECO_VARIANT) NUM_CORES=$(MECO_THREADS) \
            $(if $(filter late,$(KIT)),,LIB_FILES="$(call latekit_libs,SS)" SLOW_LIB_FILES="$(call latekit_libs,SS)" \
            FAST_LIB_FILES="$(call latekit_libs,FF)" RCX_RULES=$(CURDIR)/$(LATEKIT_DIR)/rcx_patterns.rules \
            LAYER_PARASITICS_FILE=$(CURDIR)/$(LATEKIT_DIR)/setRC.tcl)
MECO_ENV = MECO_PATCH=$(CURDIR)/$(MECO_PATCH) MECO_UNIT_PREFIX=$(UNIT_PREFIX) MECO_REACH_UM=$(MECO_REACH_UM) \
           MECO_WINDOW_UM=$(MECO_WINDOW_UM) MECO_BOTTOM_LAYER=$(MECO_BOTTOM_LAYER) MECO_TOP_LAYER=$(MECO_TOP_LAYER) \
           MECO_PATCHED_DEF=$(CURDIR)/$(MECO_RESULTS)/meco_patched.def \
           MECO_CHANGED_NETS=$(CURDIR)/$(MECO_RESULTS)/meco_changed_nets.txt \
           MECO_ROUTED_DEF=$(CURDIR)/$(MECO_RESULTS)/meco_scratch_routed.def \
           MECO_DRC_REPORT=$(CURDIR)/$(MECO_RESULTS)/meco_scratch_drc.rpt \
           MECO_FINAL_DEF=$(CURDIR)/$(MECO_RESULTS)/meco_final.def

.PHONY: meco meco-bind check-meco-refusal meco-image

meco: $(MECO_DIR)/route/$(DESIGN_TOP).def

# Binding and netlist edits alone, for the refusal case and for trials
meco-bind: $(MECO_START_RESULTS)/6_final.odb
	rm -rf $(MECO_RESULTS) && mkdir -p $(MECO_RESULTS)
	cp $(MECO_START_RESULTS)/6_final.odb $(MECO_RESULTS)/6_meco_start.odb
	cp $(MECO_START_RESULTS)/6_final.sdc $(MECO_RESULTS)/6_meco_start.sdc
	$(MECO_ENV) $(ORFS_MECO) run RUN_SCRIPT=$(CURDIR)/eco/meco.tcl RUN_LOG_NAME_STEM=6_0_meco > /dev/null || \
	  (grep -A40 -E '^(Patch refused|Error)' $(MECO_LOGS)/6_0_meco.log; exit 1)
	grep -E '^(Patch|Free spares|Spares used|Spares left|Nets changed)' $(MECO_LOGS)/6_0_meco.log

# A fault that the changed nets' route leaves against held wiring gets one more
# route, in which the held nets at the fault may move too, if they are wired on
# M1 to M5 alone. From then on they count as changed nets.
$(MECO_RESULTS)/6_1_fill.odb: $(MECO_START_RESULTS)/6_final.odb $(LATEKIT_DIR)/summary.txt $(MECO_PATCH) \
                              eco/meco.tcl eco/meco_route.tcl eco/meco_neighbours.py eco/meco_splice.py eco/meco_load.tcl eco/meco.mk
	$(MAKE) --no-print-directory meco-bind
	$(MECO_ENV) $(ORFS_MECO) run RUN_SCRIPT=$(CURDIR)/eco/meco_route.tcl RUN_LOG_NAME_STEM=6_0_meco_route > /dev/null
	grep -E '^(Changed nets|Held nets)' $(MECO_LOGS)/6_0_meco_route.log
	if ! grep 'Number of violations' $(MECO_LOGS)/6_0_meco_route.log | tail -1 | grep -q 'violations = 0\.'; then \
	  python3 eco/meco_neighbours.py --drc $(MECO_RESULTS)/meco_scratch_drc.rpt --def $(MECO_RESULTS)/meco_patched.def \
	    --nets $(MECO_RESULTS)/meco_changed_nets.txt && \
	  $(MECO_ENV) $(ORFS_MECO) run RUN_SCRIPT=$(CURDIR)/eco/meco_route.tcl RUN_LOG_NAME_STEM=6_0_meco_route_again > /dev/null && \
	  grep -E '^(Changed nets|Held nets)' $(MECO_LOGS)/6_0_meco_route_again.log && \
	  cp $(MECO_LOGS)/6_0_meco_route_again.log $(MECO_LOGS)/6_0_meco_route.log; \
	fi
	grep 'Number of violations' $(MECO_LOGS)/6_0_meco_route.log | tail -1 | grep -q 'violations = 0\.' || \
	  (echo "the changed nets do not route clean"; grep -A3 'violation type' $(MECO_RESULTS)/meco_scratch_drc.rpt | head -20; exit 1)
	python3 eco/meco_splice.py --patched $(MECO_RESULTS)/meco_patched.def --routed $(MECO_RESULTS)/meco_scratch_routed.def \
	  --nets $(MECO_RESULTS)/meco_changed_nets.txt --out $(MECO_RESULTS)/meco_final.def
	$(MECO_ENV) $(ORFS_MECO) run RUN_SCRIPT=$(CURDIR)/eco/meco_load.tcl RUN_LOG_NAME_STEM=6_0_meco_load > /dev/null
	cp $(MECO_RESULTS)/6_meco_start.sdc $(MECO_RESULTS)/6_1_fill.sdc
	test -s $@

$(MECO_DIR)/route/$(DESIGN_TOP).def: $(MECO_RESULTS)/6_1_fill.odb flow/final_prepare.tcl flow/final_timing.tcl
	cp $(MECO_RESULTS)/6_1_fill.sdc $(MECO_RESULTS)/6_final.sdc
	$(ORFS_MECO) do-6_report do-gds
	mkdir -p $(MECO_DIR)/route
	cp $(MECO_RESULTS)/6_final.gds $(MECO_DIR)/route/$(DESIGN_TOP).gds
	cp $(MECO_RESULTS)/6_final.v $(MECO_DIR)/route/$(DESIGN_TOP).v
	cp $(MECO_RESULTS)/6_final.def $@
	cp $(MECO_RESULTS)/meco_used_spares.txt $(MECO_DIR)/route/used_spares.txt

# The patched RTL synthesized on the late kit, for the sign-off's netlist
# comparison
.PHONY: meco-synth checks-meco paths-meco equiv-meco views-meco signoff-meco

MECO_MAKE = $(MAKE) --no-print-directory DESIGN_JSON=$(MECO_DESIGN_JSON) KIT=late LATEKIT_DIR=$(LATEKIT_DIR)

meco-synth: v2
	$(MECO_MAKE) synth BUILD_DIR=$(MECO_DIR)

# The project's own checks on the changed layout, with the patched bench, and
# the bounds of an ECO, which a metal-only change meets with no cell changed
MECO_CHECK_ARGS = CHECK_ROUTE_DIR=$(MECO_DIR)/route CHECK_DIR=$(MECO_DIR)/checks

checks-meco: v2
	$(MAKE) --no-print-directory check-eco ECO_START_DEF=$(MECO_START_RESULTS)/6_final.def \
	  ECO_DEF=$(MECO_DIR)/route/$(DESIGN_TOP).def ECO_CHANGE_LIMIT_PCT=0
	$(MECO_MAKE) checks $(MECO_CHECK_ARGS)

paths-meco:
	$(MECO_MAKE) paths $(MECO_CHECK_ARGS)

# The patched RTL against its synthesized netlist, by the proof of make equiv.
# The sign-off's equiv then proves the routed ECO netlist equal to that
# netlist, register by register. These two steps stand beside the direct proof
# below, which needs the ECO's binding of registers to spare flops.
equiv-meco: meco-synth
	$(MECO_MAKE) equiv-meco-proof

.PHONY: equiv-meco-proof
equiv-meco-proof: EQUIV_NETLIST = $(MECO_DIR)/synth/$(DESIGN_TOP).v
equiv-meco-proof: EQUIV_DIR = $(MECO_DIR)/equivalence
equiv-meco-proof: SYNTH_DIR = $(MECO_DIR)/synth
equiv-meco-proof:
	$(prove_equivalence)

# The routed ECO netlist against the patched RTL in one proof, the job of make
# equiv with the register ladder of the patched RTL's synthesis put onto the
# routed netlist. Each register of version 2 goes on the spare flop that the
# ECO bound to it. The synthesis is taken as it stands (make meco-synth makes
# it) and not rerun. The tool believes nothing in its hints, so a stale ladder
# can stop the proof but not pass it.
.PHONY: equiv-meco-direct equiv-meco-direct-proof check-meco-direct-mutant

MECO_DIRECT_NETLIST ?= $(MECO_DIR)/route/$(DESIGN_TOP).v
MECO_DIRECT_DIR ?= $(MECO_DIR)/equivalence_direct
MECO_DIRECT_HINTS = $(MECO_DIRECT_DIR)_hints

equiv-meco-direct: v2 $(MECO_DIRECT_NETLIST) $(MECO_DIR)/synth/stages/ladder.txt $(MECO_DIR)/route/used_spares.txt
	rm -rf $(MECO_DIRECT_HINTS) && mkdir -p $(MECO_DIRECT_HINTS)
	cp -r $(MECO_DIR)/synth/stages $(MECO_DIRECT_HINTS)/stages
	python3 eco/meco_ladder.py --ladder $(MECO_DIR)/synth/stages/ladder.txt --netlist $(MECO_DIRECT_NETLIST) \
	  --spares $(MECO_DIR)/route/used_spares.txt --prefix "$(UNIT_PREFIX)" --out $(MECO_DIRECT_HINTS)/stages/ladder.txt
	$(MECO_MAKE) equiv-meco-direct-proof

equiv-meco-direct-proof: EQUIV_NETLIST = $(MECO_DIRECT_NETLIST)
equiv-meco-direct-proof: EQUIV_DIR = $(MECO_DIRECT_DIR)
equiv-meco-direct-proof: SYNTH_DIR = $(MECO_DIRECT_HINTS)
equiv-meco-direct-proof:
	$(prove_equivalence)

# The direct proof must fail on a copy of the routed netlist in which the XOR
# of read data bit 0 (data_new0) is an XNOR
MECO_MUTANT_DIR = $(MECO_DIR)/mutant
MECO_MUTANT_GATE = data_new0

check-meco-direct-mutant:
	@mkdir -p $(MECO_MUTANT_DIR)
	@spare=$$(awk -F'\t' '$$2 == "$(MECO_MUTANT_GATE)" {print $$1}' $(MECO_DIR)/route/used_spares.txt); \
	  sed -E "s/^( +)XOR2(x[0-9p]+_ASAP7_75t_[A-Z]+ $$spare )/\1XNOR2\2/" $(MECO_DIR)/route/$(DESIGN_TOP).v \
	  > $(MECO_MUTANT_DIR)/$(DESIGN_TOP).v
	@test "$$(diff $(MECO_DIR)/route/$(DESIGN_TOP).v $(MECO_MUTANT_DIR)/$(DESIGN_TOP).v | grep -c '^>')" = 1 || \
	  (echo "MECO DIRECT MUTANT FAIL: no single XOR cell holds $(MECO_MUTANT_GATE)"; exit 1)
	@if $(MAKE) --no-print-directory equiv-meco-direct MECO_DIRECT_NETLIST=$(MECO_MUTANT_DIR)/$(DESIGN_TOP).v \
	    MECO_DIRECT_DIR=$(MECO_MUTANT_DIR)/equivalence; then \
	  echo "MECO DIRECT MUTANT FAIL: the proof passed with $(MECO_MUTANT_GATE) made an XNOR"; exit 1; \
	fi
	@grep 'Verdict: NOT-EQUIVALENT' $(MECO_MUTANT_DIR)/equivalence/equivalence.log || \
	  (echo "MECO DIRECT MUTANT FAIL: the proof stopped without finding a difference"; exit 1)
	@echo "MECO DIRECT MUTANT PASS"

views-meco: $(MECO_DIR)/route/$(DESIGN_TOP).def
	$(MAKE) --no-print-directory views VIEWS_NAME=$(notdir $(MECO_DIR)) VIEWS_ODB=$(MECO_RESULTS)/6_final.odb \
	  VIEWS_DIR=$(patsubst %/,%,$(dir $(VIEWS_DIR)))/$(notdir $(MECO_DIR)) \
	  VIEWS_GDS=$(MECO_RESULTS)/6_final.gds VIEWS_RCX_RULES=$(LATEKIT_DIR)/rcx_patterns.rules \
	  VIEWS_LIB_FILES_SS="$(call meco_libs,SS)" VIEWS_LIB_FILES_TT="$(call meco_libs,TT)" \
	  VIEWS_LIB_FILES_FF="$(call meco_libs,FF)"

# Sign-off of the changed database, with the checks, proof and views
MECO_SIGNOFF_CONFIG ?= signoff/dpd_meco.toml

signoff-meco: meco meco-synth
	signoff run $(MECO_SIGNOFF_CONFIG) --out $(MECO_DIR)/signoff_full -j 4 $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory checks-meco paths-meco equiv-meco equiv-meco-direct views-meco

# The ECO must refuse a patch that needs more spares of a type than lie
# within reach: three XOR cells where two are near
MECO_REFUSAL_LOG = $(BUILD_DIR)/check_cases/meco_refusal.log

check-meco-refusal:
	@mkdir -p $(dir $(MECO_REFUSAL_LOG))
	@if MECO_START_DEF=tests/cases/meco_refusal.def MECO_LEF_FILES="$(firstword $(LEF_FILES)) $(word 2,$(LEF_FILES))" \
	    MECO_PATCH=tests/cases/meco_refusal_patch.tcl MECO_UNIT_PREFIX= MECO_REACH_UM=$(MECO_REACH_UM) \
	    MECO_TOP_LAYER=$(MECO_TOP_LAYER) SPARE_PREFIX=spare \
	    $(PNR_EXE) -no_splash -exit eco/meco.tcl > $(MECO_REFUSAL_LOG) 2>&1; then \
	  echo "MECO REFUSAL FAIL: the ECO took a patch that needs a third XOR spare within reach"; exit 1; \
	fi
	@grep -A3 '^Patch refused' $(MECO_REFUSAL_LOG) || \
	  (echo "MECO REFUSAL FAIL: the ECO stopped without refusing the patch"; tail -5 $(MECO_REFUSAL_LOG); exit 1)
	@echo "MECO REFUSAL PASS"

# The changed layout's units with the spares drawn, those that the patch took
# in their own colour
meco-image: $(MECO_DIR)/route/$(DESIGN_TOP)_spares.png

$(MECO_DIR)/route/$(DESIGN_TOP)_spares.png: $(MECO_DIR)/route/$(DESIGN_TOP).def scripts/unit_picture.py
	grep -v '^#' $(MECO_DIR)/route/used_spares.txt | cut -f1 > $(MECO_DIR)/route/used_spare_names.txt
	$(PYTHON_EXE) scripts/unit_picture.py --def $< --lef $(LEF_FILES) --out $@ --top $(DESIGN_TOP) \
	  $(if $(UNIT_PREFIX),--prefix $(UNIT_PREFIX)) --spares spare_ --used $(MECO_DIR)/route/used_spare_names.txt
