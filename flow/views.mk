# Hand-off views of a routed database

# Another database and its GDS go in by VIEWS_ODB and VIEWS_GDS, each into a
# folder of its own under VIEWS_NAME.
VIEWS_NAME ?= dpd
VIEWS_ODB ?= $(RESULTS)/6_final.odb
VIEWS_GDS ?= $(RESULTS)/6_final.gds
VIEWS_RCX_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules
VIEWS_THREADS ?= 4
VIEWS_DIR = $(BUILD_DIR)/views/$(VIEWS_NAME)
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_CORNERS = SS TT FF

# Modes of the timing models and their constraints
VIEWS_MODES = func shift
VIEWS_SDC_func = $(FUNC_SDC)
VIEWS_SDC_shift = $(SHIFT_SDC)

# Kit views at each corner
# The fakeram macros have a single typical Liberty view each, which serves every corner.
MACRO_LIB_FILES = $(filter $(PLATFORM_DIR)/lib/NLDM/fakeram%,$(SLOW_LIB_FILES))
corner_lib_files = $(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
                     $(subst %,$(vt),$(subst _SS_,_$(1)_,$(STDCELL_GROUPS))))) $(MACRO_LIB_FILES)
VIEWS_LIB_FILES_SS = $(SLOW_LIB_FILES)
VIEWS_LIB_FILES_TT = $(call corner_lib_files,TT)
VIEWS_LIB_FILES_FF = $(call corner_lib_files,FF)

VIEWS_FILES = $(addprefix $(VIEWS_DIR)/$(DESIGN_TOP),.gds .lef .v .sdc _derate.tcl) \
              $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN_TOP)_$(corner).spef) \
              $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN_TOP)_$(mode)_$(corner).lib))
views_model_sdc = $(VIEWS_WORK)/$(DESIGN_TOP)_$(1)_model.sdc

# One script flow/views_$(1).tcl through the flow, logged as $(VIEWS_WORK)/$(2).log.
# The flow's own folders point at the work folder, so that the flow's build is
# left as it is.
views_run = $(ORFS) run NUM_CORES=$(VIEWS_THREADS) \
  LOG_DIR=$(abspath $(VIEWS_WORK)) REPORTS_DIR=$(abspath $(VIEWS_WORK)) \
  RESULTS_DIR=$(abspath $(VIEWS_WORK)) OBJECTS_DIR=$(abspath $(VIEWS_WORK)) \
  RUN_SCRIPT=$(CURDIR)/flow/views_$(1).tcl RUN_LOG_NAME_STEM=$(2) \
  VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEWS_ODB=$(abspath $(VIEWS_ODB))

# The same, quiet unless it fails, with $(3) added to the flow's variables
views_step = $(call views_run,$(1),$(2)) $(3) > /dev/null || (tail -n 20 $(VIEWS_WORK)/$(2).log; exit 1)

.PHONY: views views-check

# The read-back alone rebuilds nothing, so that a missing view fails it.
views: $(VIEWS_FILES)
	$(check_views)

views-check:
	$(check_views)

define check_views
	@echo "Read-back of the views in $(VIEWS_DIR)"
	@rm -f $(VIEWS_WORK)/check.log; status=0; \
	$(call views_run,check,check) VIEWS_DESIGN=$(DESIGN_TOP) VIEWS_CORNERS="$(VIEWS_CORNERS)" \
	  VIEWS_MODES="$(VIEWS_MODES)" $(foreach mode,$(VIEWS_MODES),VIEWS_SDC_$(mode)=$(abspath $(VIEWS_SDC_$(mode)))) \
	  VIEWS_GDS=$(abspath $(VIEWS_GDS)) VIEWS_LEF_FILES="$(LEF_FILES)" \
	  $(foreach corner,$(VIEWS_CORNERS),VIEWS_LIB_FILES_$(corner)="$(VIEWS_LIB_FILES_$(corner))") \
	  > /dev/null || status=1; \
	grep -E '^(Abstract|Worst figure|Chip timing|clock-to-output|setup|hold|clk insertion|scan_en|VIEWS|Error)' $(VIEWS_WORK)/check.log; \
	exit $$status
endef

# GDS as the flow merged it
$(VIEWS_DIR)/$(DESIGN_TOP).gds: $(VIEWS_GDS)
	mkdir -p $(@D)
	cp $< $@

# Abstract, netlist, constraints and the chip's derates for the models
$(VIEWS_DIR)/$(DESIGN_TOP).lef $(VIEWS_DIR)/$(DESIGN_TOP).v $(VIEWS_DIR)/$(DESIGN_TOP).sdc $(VIEWS_DIR)/$(DESIGN_TOP)_derate.tcl &: \
    $(VIEWS_ODB) $(FUNC_SDC) flow/views_block.tcl
	@mkdir -p $(VIEWS_WORK)
	@echo "Abstract, netlist, SDC and model derates of $(VIEWS_ODB)"
	@$(call views_step,block,block,VIEWS_SDC=$(abspath $(FUNC_SDC)) \
	  VIEWS_LIB_FILES_SS="$(VIEWS_LIB_FILES_SS)" VIEWS_LIB_FILES_FF="$(VIEWS_LIB_FILES_FF)")
	@grep -E '^(Abstract|Model derates)' $(VIEWS_WORK)/block.log

# Constraints of the timing models, one file for each mode
$(call views_model_sdc,%): flow/views_model_sdc.tcl
	@mkdir -p $(VIEWS_WORK)
	@echo "Model constraints from $(VIEWS_SDC_$*)"
	@$(call views_step,model_sdc,model_sdc_$*,VIEWS_SDC=$(abspath $(VIEWS_SDC_$*)) VIEWS_MODEL_SDC=$(abspath $@))

$(foreach mode,$(VIEWS_MODES),$(eval $(call views_model_sdc,$(mode)): $(VIEWS_SDC_$(mode))))

# Parasitics and timing models, each corner and mode in a session of its own
# The parasitics do not depend on the mode, so the functional model's session
# extracts them and the shift model's session reads its SPEF.
views_corner = VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_LIB_FILES="$(VIEWS_LIB_FILES_$(2))" \
  VIEWS_SDC=$(abspath $(VIEWS_SDC_$(1))) VIEWS_MODEL_SDC=$(abspath $(call views_model_sdc,$(1))) \
  VIEWS_RCX_RULES=$(abspath $(VIEWS_RCX_RULES))

$(VIEWS_DIR)/$(DESIGN_TOP)_func_%.lib $(VIEWS_DIR)/$(DESIGN_TOP)_%.spef: \
    $(VIEWS_ODB) $(call views_model_sdc,func) flow/views_corner.tcl
	@echo "SPEF and functional model at $* of $(VIEWS_ODB)"
	@$(call views_step,corner,corner_func_$*,$(call views_corner,func,$*) VIEWS_EXTRACT=1)
	@grep -E '^(Worst slack|Port paths)' $(VIEWS_WORK)/corner_func_$*.log

$(VIEWS_DIR)/$(DESIGN_TOP)_shift_%.lib: $(VIEWS_DIR)/$(DESIGN_TOP)_%.spef $(call views_model_sdc,shift) flow/views_corner.tcl
	@echo "Shift model at $* of $(VIEWS_ODB)"
	@$(call views_step,corner,corner_shift_$*,$(call views_corner,shift,$*) VIEWS_EXTRACT=0)
	@grep -E '^(Worst slack|Port paths)' $(VIEWS_WORK)/corner_shift_$*.log
