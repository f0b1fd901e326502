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

# SIMULATION
SIM_EXE ?= poppy
# SIMULATE FILES.f --top TOP
SIMULATE = $(SIM_EXE) sim

# EQUIVALENCE
EQUIV_EXE ?= eqcheck
# PROVE JOB
PROVE = $(EQUIV_EXE) --config
