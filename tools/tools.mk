# SYNTHESIS
SYNTH_EXE ?= gatesyn
SYNTH_SCRIPT := tools/synth.tcl
# SYNTHESIZE OUT_DIR SDC RTL_FILES..
SYNTHESIZE = $(SYNTH_EXE) $(SYNTH_SCRIPT)

# PLACE AND ROUTE
# The router takes OpenROAD's command line and Tcl, and runs the stock flow
# as its OPENROAD_EXE.
PNR_EXE ?= /usr/local/bin/laypnr
# LAYOUT_TCL SCRIPT: a script of OpenROAD commands, in a fresh session
LAYOUT_TCL = $(PNR_EXE) -exit -no_splash -threads 8
FLOW_TOOLS = OPENROAD_EXE=$(PNR_EXE)
# The ECO's hold repair, in the router's own options
ECO_HOLD_REPAIR := tools/eco_hold.tcl

# SIMULATION
SIM_EXE ?= poppy
# SIMULATE FILES.f --top TOP
SIMULATE = $(SIM_EXE) sim
# GATE_SIMULATE FILES.f TOP LOG [PLUSARG..]: a netlist with zero-delay cell
# models, in four states from X, on at most SIM_THREADS threads
SIM_THREADS ?= 2
GATE_SIMULATE = SIM_EXE=$(SIM_EXE) SIM_THREADS=$(SIM_THREADS) tools/gate_sim.sh
# RTL_SIMULATE FILES.f TOP LOG [ARG..]: the RTL, with the models of the kit
# cells that it instantiates, run as a netlist is
RTL_SIMULATE = $(GATE_SIMULATE)

# EQUIVALENCE
EQUIV_EXE ?= eqcheck
# PROVE JOB
PROVE = $(EQUIV_EXE) --config
# EQUIV_CHECK WORK_DIR NETLIST STAGES_DIR RTL_FILES..: the netlist against a
# reference of the RTL, by the job in equiv.yaml, with LANES from the caller
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 1200
EQUIV_CHECK = SYNTH_EXE=$(SYNTH_EXE) EQUIV_EXE=$(EQUIV_EXE) EQUIV_THREADS=$(EQUIV_THREADS) \
  EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) tools/equiv.sh

# TOOL CHECK
# The project's tools and the open tools it calls must be on PATH.
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH_EXE) $(PNR_EXE) $(SIM_EXE) $(EQUIV_EXE) signoff openroad verilator; do \
	  command -v $$tool > /dev/null || { echo "tools-check: $$tool is not installed"; exit 1; }; done
	@echo "tools-check: all tools found"
