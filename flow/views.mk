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

# Kit views at each corner
# The fakeram macros have a single typical Liberty view each, which serves every corner.
MACRO_LIB_FILES = $(filter $(PLATFORM_DIR)/lib/NLDM/fakeram%,$(SLOW_LIB_FILES))
corner_lib_files = $(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
                     $(subst %,$(vt),$(subst _SS_,_$(1)_,$(STDCELL_GROUPS))))) $(MACRO_LIB_FILES)
VIEWS_LIB_FILES_SS = $(SLOW_LIB_FILES)
VIEWS_LIB_FILES_TT = $(call corner_lib_files,TT)
VIEWS_LIB_FILES_FF = $(call corner_lib_files,FF)

VIEWS_FILES = $(addprefix $(VIEWS_DIR)/$(DESIGN_TOP),.gds .lef .v .sdc) \
              $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN_TOP)_$(corner).lib $(VIEWS_DIR)/$(DESIGN_TOP)_$(corner).spef)
VIEWS_MODEL_SDC = $(VIEWS_WORK)/$(DESIGN_TOP)_model.sdc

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
	  VIEWS_GDS=$(abspath $(VIEWS_GDS)) VIEWS_LEF_FILES="$(LEF_FILES)" VIEWS_LIB_FILES_SS="$(VIEWS_LIB_FILES_SS)" \
	  > /dev/null || status=1; \
	grep -E '^(Abstract|Worst figure|clock-to-output|setup|hold|clk insertion|VIEWS|Error)' $(VIEWS_WORK)/check.log; \
	exit $$status
endef

# GDS as the flow merged it
$(VIEWS_DIR)/$(DESIGN_TOP).gds: $(VIEWS_GDS)
	mkdir -p $(@D)
	cp $< $@

# Abstract, netlist and constraints
$(VIEWS_DIR)/$(DESIGN_TOP).lef $(VIEWS_DIR)/$(DESIGN_TOP).v $(VIEWS_DIR)/$(DESIGN_TOP).sdc &: \
    $(VIEWS_ODB) $(FUNC_SDC) flow/views_block.tcl
	@mkdir -p $(VIEWS_WORK)
	@echo "Abstract, netlist and SDC of $(VIEWS_ODB)"
	@$(call views_step,block,block,VIEWS_SDC=$(abspath $(FUNC_SDC)) \
	  VIEWS_LIB_FILES_SS="$(VIEWS_LIB_FILES_SS)" VIEWS_LIB_FILES_FF="$(VIEWS_LIB_FILES_FF)")
	@grep '^Abstract' $(VIEWS_WORK)/block.log

# Constraints of the timing models
$(VIEWS_MODEL_SDC): $(FUNC_SDC) flow/views_model_sdc.tcl
	@mkdir -p $(VIEWS_WORK)
	@echo "Model constraints from $(FUNC_SDC)"
	@$(call views_step,model_sdc,model_sdc,VIEWS_SDC=$(abspath $(FUNC_SDC)) VIEWS_MODEL_SDC=$(abspath $@))

# Parasitics and timing model, each corner in a session of its own
$(VIEWS_DIR)/$(DESIGN_TOP)_%.lib $(VIEWS_DIR)/$(DESIGN_TOP)_%.spef: $(VIEWS_ODB) $(VIEWS_MODEL_SDC) flow/views_corner.tcl
	@echo "SPEF and Liberty at $* of $(VIEWS_ODB)"
	@$(call views_step,corner,corner_$*,VIEWS_CORNER=$* VIEWS_LIB_FILES="$(VIEWS_LIB_FILES_$*)" \
	  VIEWS_MODEL_SDC=$(abspath $(VIEWS_MODEL_SDC)) VIEWS_RCX_RULES=$(abspath $(VIEWS_RCX_RULES)))
	@grep '^Worst slack' $(VIEWS_WORK)/corner_$*.log
