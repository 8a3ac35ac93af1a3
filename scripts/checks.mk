# The project's own checks of the block, for what sign-off does not measure

include tools/checks.mk

CHECK_DIR ?= $(BUILD_DIR)/checks
CASE_DIR ?= $(BUILD_DIR)/check_cases
CHECK_THREADS ?= 4
CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Limits of the specification
SCAN_PERIOD_NS = 5
UTILIZATION_TARGET_PCT = 52
UTILIZATION_TOLERANCE_PCT = 0.5
SKEW_LIMIT_PS = 80
SKEW_CORNERS = SS TT FF
SLVT_LIMIT_PCT = 32
IDLE_POWER_LIMIT_PCT = 15
BANNED_LIMIT_PCT = 10

# Layouts and netlists
# The routed views are read once they exist, the placed ones until then.
CHECK_ROUTE_DIR ?= $(BUILD_DIR)/route
FINAL_NETLIST ?= $(firstword $(wildcard $(CHECK_ROUTE_DIR)/$(DESIGN_TOP).v) $(PLACED_NETLIST))
FINAL_DEF ?= $(firstword $(wildcard $(CHECK_ROUTE_DIR)/$(DESIGN_TOP).def) $(PLACED_DEF))
FINAL_SPEF ?= $(wildcard $(CHECK_ROUTE_DIR)/$(DESIGN_TOP).spef)

# Wire values of the kit, or of its late update for the ECO's layout
export CHECK_RCX_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules
export CHECK_WIRE_RC ?= $(PLATFORM_DIR)/setRC.tcl

# Simulation models
KIT_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)) \
             $(PLATFORM_DIR)/verilog/stdcell/empty.v
MACRO_MODELS = $(sort $(wildcard tb/models/*.sv))
json_value = $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print($(1))' $(DESIGN_JSON))
BENCH_FILES = $(call json_value," ".join(design["bench"]["files"]))
WORKLOAD_ARGS = $(call json_value,next(run for run in design["bench"]["plusargs"] if "test=workload" in run))
CLOCK_PERIOD_NS = $(call json_value,design["clocks"][0]["period_ns"])
MACRO_MASTERS = $(call json_value," ".join(design["macros"]))
BENCH_DEFINES = $(call json_value," ".join(design["bench"].get("defines") or []))

.PHONY: FORCE checks checks-bad check-scan check-reset check-utilization check-skew check-slvt \
        check-idle-power check-banned paths path-groups

# Fails unless the file $(1) exists, naming the check $(2)
define require
	@test -n "$(1)" -a -f "$(1)" || (echo "$(2) FAIL: no input file '$(1)'"; exit 1)
endef

# The netlist that a testbench was last built on. The file changes only with
# the name, so that a testbench is rebuilt for another netlist even if older.
$(CHECK_DIR)/%.netlist: FORCE
	@mkdir -p $(@D)
	@test "$$(cat $@ 2>/dev/null)" = "$(abspath $(NETLIST_OF_$*))" || echo "$(abspath $(NETLIST_OF_$*))" > $@

FORCE:

$(CHECK_DIR)/cells/two_state.v: scripts/cell_models.py
	@mkdir -p $(@D)
	python3 scripts/cell_models.py --nonblocking $@ $(KIT_MODELS)

$(CHECK_DIR)/cells/four_state.v: scripts/cell_models.py
	@mkdir -p $(@D)
	python3 scripts/cell_models.py $@ $(KIT_MODELS)

# Scan shift through every chain
SCAN_NETLIST ?= $(FINAL_NETLIST)
SCAN_DIR = $(CHECK_DIR)/scan
NETLIST_OF_scan = $(SCAN_NETLIST)

$(SCAN_DIR)/obj/scan_shift_tb: scripts/scan_shift_tb.sv $(SCAN_NETLIST) $(CHECK_DIR)/cells/two_state.v $(MACRO_MODELS) \
                               $(CHECK_DIR)/scan.netlist
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	@echo "Building the scan shift testbench on $(SCAN_NETLIST)"
	@$(call two_state_build,$(SCAN_DIR),scan_shift_tb,-DDUT_MODULE=$(DESIGN_TOP) $(filter-out %.netlist,$^))

check-scan:
	$(call require,$(SCAN_NETLIST),SCAN SHIFT)
	@$(CHECK_MAKE) $(SCAN_DIR)/obj/scan_shift_tb || \
	  (echo "SCAN SHIFT FAIL: the testbench does not build on $(SCAN_NETLIST)"; exit 1)
	@echo "Scan shift of $(SCAN_NETLIST) at $(SCAN_PERIOD_NS) ns"
	@flops=$$(grep -cE '^\s*SDF[HL]x[0-9]+_ASAP7_75t_(R|L|SL)\s' $(SCAN_NETLIST)); \
	  $(call two_state_run,$(SCAN_DIR),scan_shift_tb,+scan_flops=$$flops +period_ns=$(SCAN_PERIOD_NS)) \
	    > $(SCAN_DIR)/shift.log 2>&1; \
	  status=$$?; cat $(SCAN_DIR)/shift.log; \
	  test $$status -eq 0 && grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/shift.log

# Control outputs after reset, in four states, with the clock gates free and
# with every gate held closed until reset
RESET_NETLIST ?= $(FINAL_NETLIST)
RESET_DIR = $(CHECK_DIR)/reset

check-reset: $(CHECK_DIR)/cells/four_state.v
	$(call require,$(RESET_NETLIST),RESET STATE)
	@rm -rf $(RESET_DIR) && mkdir -p $(RESET_DIR)
	@echo "Four-state reset of $(RESET_NETLIST)"
	@python3 scripts/clock_gate_forces.py $(RESET_NETLIST) dut $(RESET_DIR)/clock_gate_forces.svh
	@printf '%s\n' $(abspath $< $(MACRO_MODELS) $(RESET_NETLIST) scripts/reset_state_tb.sv) > $(RESET_DIR)/files.f
	@status=0; \
	for gates in free closed; do \
	  $(call four_state_run,$(RESET_DIR),reset_state_tb,+define+DUT_MODULE=$(DESIGN_TOP) +period_ns=$(CLOCK_PERIOD_NS) +gates_$$gates) \
	    > $(RESET_DIR)/$$gates.log 2>&1 || status=1; \
	  cat $(RESET_DIR)/$$gates.log; \
	  grep -q '^RESET STATE PASS' $(RESET_DIR)/$$gates.log || status=1; \
	done; \
	exit $$status

# Starting utilization, die and core
FLOORPLAN_DEF ?= $(RESULTS)/2_floorplan.def
UTILIZATION_DEF ?= $(PLACED_DEF)

check-utilization:
	$(call require,$(FLOORPLAN_DEF),UTILIZATION)
	$(call require,$(UTILIZATION_DEF),UTILIZATION)
	@python3 scripts/utilization.py --floorplan $(FLOORPLAN_DEF) --placed $(UTILIZATION_DEF) \
	  --target $(UTILIZATION_TARGET_PCT) --tolerance $(UTILIZATION_TOLERANCE_PCT) --lef $(LEF_FILES)

# Clock skew and insertion delay at every corner, on the clock-tree or routed layout
CLOCK_LAYOUT ?= $(firstword $(wildcard $(CHECK_ROUTE_DIR)/$(DESIGN_TOP).def $(RESULTS)/4_cts.odb))
CLOCK_SPEF ?= $(if $(filter $(CHECK_ROUTE_DIR)/%,$(CLOCK_LAYOUT)),$(FINAL_SPEF))
CLOCK_SDC ?= $(FUNC_SDC)
SKEW_DIR = $(CHECK_DIR)/skew

check-skew:
	$(call require,$(CLOCK_LAYOUT),CLOCK SKEW)
	@rm -rf $(SKEW_DIR) && mkdir -p $(SKEW_DIR)
	@status=0; \
	for corner in $(SKEW_CORNERS); do \
	  SKEW_CORNER=$$corner SKEW_LIB_FILES="$$(echo '$(SLOW_LIB_FILES)' | sed "s/_SS_/_$${corner}_/g")" \
	    SKEW_LEF_FILES="$(LEF_FILES)" SKEW_LAYOUT=$(CLOCK_LAYOUT) SKEW_SPEF=$(CLOCK_SPEF) SKEW_SDC=$(CLOCK_SDC) \
	    SKEW_EXTRACTED_SPEF=$(SKEW_DIR)/$$corner.spef SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(call run_timer,scripts/clock_skew.tcl) \
	    > $(SKEW_DIR)/$$corner.log 2>&1; \
	  grep -E "^($$corner |CLOCK SKEW )" $(SKEW_DIR)/$$corner.log || tail -20 $(SKEW_DIR)/$$corner.log; \
	  grep -q '^CLOCK SKEW PASS' $(SKEW_DIR)/$$corner.log || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "CLOCK SKEW FAIL"; exit 1; fi; \
	echo "CLOCK SKEW PASS at $(SKEW_CORNERS)"

# SLVT share
SLVT_NETLIST ?= $(FINAL_NETLIST)

check-slvt:
	$(call require,$(SLVT_NETLIST),SLVT SHARE)
	@python3 scripts/cell_limits.py --slvt-limit $(SLVT_LIMIT_PCT) $(foreach macro,$(MACRO_MASTERS),--macro $(macro)) \
	  $(SLVT_NETLIST)

# Idle standard-cell power against full load, at the slow corner, from the
# two windows of the workload run on the netlist
POWER_NETLIST ?= $(FINAL_NETLIST)
POWER_LAYOUT ?= $(FINAL_DEF)
POWER_SPEF ?= $(FINAL_SPEF)
POWER_SDC ?= $(FUNC_SDC)
POWER_DIR = $(CHECK_DIR)/power
POWER_FULL_LOAD_VCD ?= $(POWER_DIR)/full_load.vcd
POWER_IDLE_VCD ?= $(POWER_DIR)/idle.vcd
POWER_LEAST_ANNOTATED_PCT = 95
NETLIST_OF_power = $(POWER_NETLIST)

$(POWER_DIR)/obj/dpd_tb: $(BENCH_FILES) scripts/workload_trace.sv $(POWER_NETLIST) $(CHECK_DIR)/cells/two_state.v \
                         $(MACRO_MODELS) $(CHECK_DIR)/power.netlist
	@rm -rf $(POWER_DIR) && mkdir -p $(POWER_DIR)
	@echo "Building the testbench with value-change tracing on $(POWER_NETLIST)"
	@$(call two_state_build,$(POWER_DIR),dpd_tb,$(addprefix -D,$(BENCH_DEFINES)) $(addprefix -I,$(sort $(dir $(BENCH_FILES)))) \
	  $(filter-out %.netlist,$^),trace)

# The first run finds the windows, and each window then gets a run of its own.
$(POWER_DIR)/full_load.vcd $(POWER_DIR)/idle.vcd &: $(POWER_DIR)/obj/dpd_tb
	@echo "Workload run on $(POWER_NETLIST)"
	@$(call two_state_run,$(POWER_DIR),dpd_tb,$(WORKLOAD_ARGS) +period_ns=$(CLOCK_PERIOD_NS)) \
	  > $(POWER_DIR)/workload.log 2>&1; \
	grep -E '^(FIGURE|BENCH)' $(POWER_DIR)/workload.log; \
	grep -q '^BENCH PASS' $(POWER_DIR)/workload.log || (echo "IDLE POWER FAIL: the workload fails on the netlist"; exit 1)
	@for window in full_load idle; do \
	  from=$$(sed -n "s/^FIGURE $${window}_start_ns //p" $(POWER_DIR)/workload.log); \
	  to=$$(sed -n "s/^FIGURE $${window}_end_ns //p" $(POWER_DIR)/workload.log); \
	  test -n "$$from" -a -n "$$to" || { echo "IDLE POWER FAIL: no $$window window in the workload run"; exit 1; }; \
	  $(call two_state_run,$(POWER_DIR),dpd_tb,$(WORKLOAD_ARGS) +period_ns=$(CLOCK_PERIOD_NS) \
	    +trace_file=$(POWER_DIR)/$$window.vcd +trace_from_ns=$$from +trace_to_ns=$$to) \
	    > $(POWER_DIR)/$$window.log 2>&1; \
	  grep '^trace of' $(POWER_DIR)/$$window.log || { echo "IDLE POWER FAIL: no $$window trace"; exit 1; }; \
	done

check-idle-power:
	$(call require,$(POWER_NETLIST),IDLE POWER)
	@$(CHECK_MAKE) $(POWER_FULL_LOAD_VCD) $(POWER_IDLE_VCD) || \
	  (echo "IDLE POWER FAIL: no activity of the two windows from $(POWER_NETLIST)"; exit 1)
	@mkdir -p $(POWER_DIR)
	@echo "Idle power of $(or $(POWER_LAYOUT),$(POWER_NETLIST)) at the slow corner"
	@POWER_LIB_FILES="$(SLOW_LIB_FILES)" POWER_LEF_FILES="$(LEF_FILES)" POWER_DEF=$(POWER_LAYOUT) \
	  POWER_NETLIST=$(POWER_NETLIST) POWER_TOP=$(DESIGN_TOP) POWER_SPEF=$(POWER_SPEF) \
	  POWER_EXTRACTED_SPEF=$(POWER_DIR)/extracted.spef POWER_SDC=$(POWER_SDC) \
	  POWER_VCD_SCOPE=dpd_tb/dut POWER_FULL_LOAD_VCD=$(POWER_FULL_LOAD_VCD) POWER_IDLE_VCD=$(POWER_IDLE_VCD) \
	  POWER_LEAST_ANNOTATED_PCT=$(POWER_LEAST_ANNOTATED_PCT) POWER_IDLE_LIMIT_PCT=$(IDLE_POWER_LIMIT_PCT) \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(call run_timer,scripts/idle_power.tcl) > $(POWER_DIR)/power.log 2>&1; \
	status=$$?; \
	grep -E '^(layout|full_load|idle|IDLE POWER)' $(POWER_DIR)/power.log || tail -20 $(POWER_DIR)/power.log; \
	if grep -E 'STA-145[23]' $(POWER_DIR)/power.log; then \
	  echo "IDLE POWER FAIL: a clock in the traces does not run at the period of the constraints"; exit 1; \
	fi; \
	test $$status -eq 0 && grep -q '^IDLE POWER PASS' $(POWER_DIR)/power.log

# Worst paths for the run records, not a check: setup at SS and hold at FF in
# both modes, each with the worst path into and out of an SRAM macro
PATHS_DIR = $(CHECK_DIR)/paths
PATH_LAYOUT ?= $(FINAL_DEF)
SHIFT_SDC = constraints/dpd_shift.sdc

paths:
	$(call require,$(PATH_LAYOUT),PATHS)
	@rm -rf $(PATHS_DIR) && mkdir -p $(PATHS_DIR)
	@for mode in func shift; do for corner in SS FF; do \
	  PATH_MODE=$$mode PATH_CORNER=$$corner PATH_LIB_FILES="$$(echo '$(SLOW_LIB_FILES)' | sed "s/_SS_/_$${corner}_/g")" \
	    PATH_LEF_FILES="$(LEF_FILES)" PATH_LAYOUT=$(PATH_LAYOUT) PATH_SPEF=$(FINAL_SPEF) \
	    PATH_SDC=$$(test $$mode = func && echo $(FUNC_SDC) || echo $(SHIFT_SDC)) \
	    PATH_EXTRACTED_SPEF=$(PATHS_DIR)/$$corner.spef PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(call run_timer,scripts/path_report.tcl) > $(PATHS_DIR)/$${mode}_$$corner.rpt 2>&1; \
	  grep -q '^PATHS DONE' $(PATHS_DIR)/$${mode}_$$corner.rpt || { tail -5 $(PATHS_DIR)/$${mode}_$$corner.rpt; exit 1; }; \
	  echo "$(PATHS_DIR)/$${mode}_$$corner.rpt"; \
	done; done

# Cells that the late kit update bans
BANNED_NETLIST ?= $(FINAL_NETLIST)

check-banned:
	$(call require,$(BANNED_NETLIST),BANNED CELLS)
	@python3 scripts/cell_limits.py --banned-limit $(BANNED_LIMIT_PCT) $(foreach macro,$(MACRO_MASTERS),--macro $(macro)) \
	  $(BANNED_NETLIST)

# Every check, on to the end, then one verdict
CHECKS = check-scan check-reset check-utilization check-skew check-slvt check-idle-power check-banned

checks:
	@failed=; \
	for check in $(CHECKS); do \
	  echo "== $$check"; \
	  $(CHECK_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "CHECKS PASS"

# Each check on its bad case in tests/cases, where it must fail for the reason given
# $(1) name, $(2) target and inputs, $(3) text that the failure must print
define expect_failure
	@mkdir -p $(CASE_DIR)
	@if $(CHECK_MAKE) $(2) CHECK_DIR=$(CASE_DIR) > $(CASE_DIR)/$(1).log 2>&1; then \
	  echo "$(1): passed its bad case"; exit 1; fi
	@grep -qF -- '$(3)' $(CASE_DIR)/$(1).log || \
	  (tail -20 $(CASE_DIR)/$(1).log; echo "$(1): failed its bad case without printing '$(3)'"; exit 1)
	@echo "$(1): fails on its bad case ($(3))"
endef

SCAN_CASE = check-scan SCAN_NETLIST=tests/cases/broken_scan_chain.v
RESET_CASE = check-reset RESET_NETLIST=tests/cases/gate_closed_in_reset.v
HISTORY_CASE = check-reset RESET_NETLIST=tests/cases/uncleared_history.v
UTILIZATION_CASE = check-utilization FLOORPLAN_DEF=tests/cases/crowded_floorplan.def \
                   UTILIZATION_DEF=tests/cases/crowded_floorplan.def
SKEW_CASE = check-skew CLOCK_LAYOUT=tests/cases/unbalanced_clock.def CLOCK_SDC=tests/cases/unbalanced_clock.sdc
SLVT_CASE = check-slvt SLVT_NETLIST=tests/cases/slvt_heavy.v
POWER_CASE = check-idle-power POWER_LAYOUT= POWER_SPEF= POWER_NETLIST=tests/cases/busy_idle.v \
             POWER_SDC=tests/cases/busy_idle.sdc POWER_FULL_LOAD_VCD=tests/cases/busy_idle_full_load.vcd \
             POWER_IDLE_VCD=tests/cases/busy_idle_idle.vcd
STOPPED_CLOCK_CASE = $(POWER_CASE:busy_idle_idle.vcd=stopped_clock_idle.vcd)
BANNED_CASE = check-banned BANNED_NETLIST=tests/cases/banned_cells.v

checks-bad:
	$(call expect_failure,scan,$(SCAN_CASE),scan_out[6] carries the pattern of scan_in[7])
	$(call expect_failure,reset,$(RESET_CASE),tx_out_valid is unknown)
	$(call expect_failure,history,$(HISTORY_CASE),1 of them unknown)
	$(call expect_failure,utilization,$(UTILIZATION_CASE),UTILIZATION FAIL: 55.4%)
	$(call expect_failure,skew,$(SKEW_CASE),FF clk: skew 138.3 ps)
	$(call expect_failure,slvt,$(SLVT_CASE),SLVT SHARE FAIL: 40.0%)
	$(call expect_failure,power,$(POWER_CASE),IDLE POWER FAIL: idle 100.0%)
	$(call expect_failure,stopped-clock,$(STOPPED_CLOCK_CASE),IDLE POWER FAIL: a clock in the traces does not run)
	$(call expect_failure,banned,$(BANNED_CASE),BANNED CELLS FAIL: 30.00%)
	$(call expect_failure,eco-bounds,$(ECO_BOUNDS_CASE),ECO BOUNDS FAIL: 3 faults)

# Worst setup slack at SS by group of endpoints, with the port paths that pass
# logic before their first register, for the run records, not a check
PATH_GROUP_SLACK ?= 90

path-groups:
	$(call require,$(PATH_LAYOUT),PATH GROUPS)
	@mkdir -p $(PATHS_DIR)
	@PATH_CORNER=SS PATH_LIB_FILES="$(SLOW_LIB_FILES)" PATH_LEF_FILES="$(LEF_FILES)" PATH_LAYOUT=$(PATH_LAYOUT) \
	  PATH_SPEF=$(FINAL_SPEF) PATH_SDC=$(FUNC_SDC) PATH_EXTRACTED_SPEF=$(PATHS_DIR)/SS_groups.spef \
	  PATH_GROUP_SLACK=$(PATH_GROUP_SLACK) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call run_timer,scripts/path_groups.tcl) > $(PATHS_DIR)/groups_SS.rpt 2>&1; \
	grep -q '^GROUPS DONE' $(PATHS_DIR)/groups_SS.rpt || { tail -5 $(PATHS_DIR)/groups_SS.rpt; exit 1; }
	@echo "$(PATHS_DIR)/groups_SS.rpt"
