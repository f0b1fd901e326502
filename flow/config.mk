PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_DIR)/flow

# DESIGN
export DESIGN_NAME = lorca_dfa
export DESIGN_NICKNAME = lorca_dfa
export PLATFORM = asap7
export WORK_HOME ?= $(PROJECT_DIR)/build/flow/orfs
export NUM_CORES = 8

export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/flow/synth/lorca_dfa.v
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc

# LIBRARIES
# The first Vt gives taps, ties and fill; synthesis mixes all three.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
SRAM_CELLS = fakeram7_256x32 fakeram_256x64 fakeram_256x128
SRAM_LIBS = $(foreach cell,$(SRAM_CELLS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(cell).lib)
export ADDITIONAL_LEFS = $(foreach cell,$(SRAM_CELLS),$(FLOW_HOME)/platforms/asap7/lef/$(cell).lef)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/rc.tcl

# The platform bars the scan flops and clock gates, which the flow must be
# able to size once they are in. DFFHQx4 has no scan twin.
export override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*

# FLOORPLAN
# Outline from STARTING_UTILIZATION (cells over the core outside macros) and
# OUTLINE_ASPECT (die width over height); lanes, strips and macros by the hooks.
export STARTING_UTILIZATION = 54
export OUTLINE_ASPECT = 1.6
# The outline of release 1.1 stays: it is sized from that release's cell
# areas by strip at synthesis (um2), and the west strip is as released, since
# its width lay on a rounding edge of those areas.
export OUTLINE_CELL_AREAS = 1623.5 4257.7 1747.5 7.8
export OUTLINE_WEST_WIDTH = 22.734
# A lane's own cells fill a 17 um channel to about two thirds. The north
# strip is the least that the north pins need; the outline gives it the rest
# of the height over the macro stack.
export LANE_CHANNEL_WIDTH = 17.0
export NORTH_STRIP_HEIGHT = 2.16
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
# The hook places the macros, and the macro placer then only puts soft
# blockages of its halo around them. At the platform's 10 um these left
# global placement about 4 um of each 13 um channel and packed the cells to
# 89%, so the halo is that of the rows.
export MACRO_PLACE_HALO = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/taps.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# PLACEMENT
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SCAN_CHAIN_COUNT = 12
# Whether each chain must also start on a clk register (see flow/scan_stitch.tcl)
export SCAN_START_ON_CLK = 0
# Spare groups for metal-only changes, as a share of the cell area at global
# placement; the plan's spare cell section derives it.
export SPARE_SHARE = 1.5
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_place.tcl

# LATER STAGES
# Their settings stand apart, so that a change there leaves the floorplan
# and placement as they are.
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
