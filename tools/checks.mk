# Tool invocations for the project's own checks (scripts/checks.mk)

TWO_STATE_SIM_EXE ?= /usr/local/bin/verilator
FOUR_STATE_SIM_EXE ?= /usr/local/bin/poppy
PNR_EXE ?= /usr/local/bin/laypnr

# Two-state netlist simulation with Verilator
# The kit's cell models hold specify blocks, which Verilator ignores with a
# warning, and the netlist has no timescale of its own. Tracing needs
# --trace-underscore, because synthesis names many cells _1234_.
# $(1) folder, $(2) top module, $(3) sources, $(4) anything to add value-change tracing
define two_state_build
	$(TWO_STATE_SIM_EXE) --binary --timing $(if $(4),--trace --trace-underscore) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps -j $(CHECK_THREADS) --top-module $(2) --Mdir $(1)/obj -o $(2) $(3) \
	  > $(1)/build.log 2>&1 || (tail -20 $(1)/build.log; exit 1)
endef

# $(1) folder, $(2) top module, $(3) plusargs
two_state_run = $(1)/obj/$(2) +verilator+rand+reset+2 +verilator+seed+1 $(3)

# Four-state netlist simulation with poppy, from unknown values, without delays
# $(1) folder with files.f and the include files, $(2) top module, $(3) plusargs
four_state_run = $(FOUR_STATE_SIM_EXE) sim -f $(1)/files.f --top $(2) --timescale 1ns/1ps -nospecify \
  --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) -I $(1) $(3)

# Timing and power scripts in laypnr, which takes OpenROAD's Tcl
# $(1) script
run_timer = $(PNR_EXE) -no_splash -exit -threads $(CHECK_THREADS) $(1)
