# Tool invocations for the root Makefile

SYNTH_EXE ?= /usr/local/bin/gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
EQUIV_EXE ?= /usr/local/bin/eqcheck

# The layout flow runs laypnr in place of openroad.
export OPENROAD_EXE := $(PNR_EXE)

# Synthesis
SYNTH_DONT_USE = *xp*_ASAP7* *x1p*_ASAP7* DFFHQx4* DFFL* SDF* ICG* DHL* DLL* *DFF*_ASAP7_75t_SL
SYNTH_EFFORT ?= medium

define synthesize
	SYNTH_THREADS=$(THREADS) \
	SYNTH_LIB_FILES="$(SLOW_LIB_FILES)" \
	SYNTH_LEF_FILES="$(LEF_FILES)" \
	SYNTH_SET_RC=$(SET_RC_FILE) \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_STAGES=$(SYNTH_DIR)/stages \
	SYNTH_REPORTS=$(SYNTH_DIR) \
	SYNTH_NETLIST=$(SYNTH_NETLIST) \
	DESIGN_TOP=$(DESIGN_TOP) \
	RTL_FILES="$(RTL_FILES)" \
	RTL_INCLUDES="$(RTL_INCLUDES)" \
	RTL_PARAMETERS="$(RTL_PARAMETERS)" \
	SDC_FILE=$(SYNTH_SDC) \
	SIGNOFF_SDC_DIR=$(SIGNOFF_DIR) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	$(SYNTH_EXE) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
endef

# Options of the layout tool's own for the ECO's timing repair: no cell is
# moved and no cone of logic rebuilt, so that only sizes and buffers change.
ECO_REPAIR_ARGS = -skip_cell_moves -skip_remap

# Equivalence of a netlist with the RTL, the placed one unless EQUIV_NETLIST names another
# The scan outputs come off both sides and the scan enable is held low, so that
# the functional logic is compared.
EQUIV_NETLIST ?= $(PLACED_NETLIST)

define prove_equivalence
	@echo "Equivalence of $(EQUIV_NETLIST) with the RTL, in $(EQUIV_DIR)"
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/inputs
	@$(SYNTH_EXE) ref --top $(DESIGN_TOP) $(foreach lib,$(SLOW_LIB_FILES),--lib $(lib)) \
	  $(foreach dir,$(RTL_INCLUDES),-I $(dir)) $(foreach parameter,$(RTL_PARAMETERS),-G $(parameter)) \
	  --remove-port scan_out -o $(EQUIV_DIR)/inputs/reference.v \
	  --findings $(EQUIV_DIR)/findings.txt $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1 \
	  || (tail -20 $(EQUIV_DIR)/reference.log; exit 1)
	@python3 tools/strip_ports.py scan_out $(EQUIV_NETLIST) $(EQUIV_DIR)/inputs/placed.v
	@cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/inputs/stages
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
	  "  - ['inputs/placed.v', 'inputs/reference.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN_TOP)'" \
	  "verilog_design2_top: '$(DESIGN_TOP)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SLOW_LIB_FILES)))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [clk, axi_clk]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['inputs/stages']" \
	  "budget_wall_s: 1800" \
	  "threads: $(THREADS)" \
	  "report_json: report.json" > $(EQUIV_DIR)/job.yaml
	@cd "$$(realpath $(EQUIV_DIR))" && $(EQUIV_EXE) --config job.yaml > equivalence.log 2>&1 || (tail -30 equivalence.log; exit 1)
	@tail -1 $(EQUIV_DIR)/equivalence.log
endef
